==========================================
S9 and S10: release runs of 1.1
==========================================

1 Runs
======

Each run is ``make signoff NUM_CORES=8`` in a fresh clone with an empty build
folder, followed by ``make handoff NUM_CORES=8`` in the same clone
(``runs/s5_release.rst`` gives the procedure). S10 is release 1.1.

=====  =======  ===========  ==============================================================
Run    Commit   Started      Result
=====  =======  ===========  ==============================================================
S9     7a39ec1  14:44 UTC    partition SIGNOFF PASS; top SIGNOFF FAIL on one item only, the
                             pending row of release 1.0 under which nothing failed any more;
                             every other check of both levels and every own check passes
S10    5ce8822  15:43 UTC    release 1.1: S9 with the pending list emptied; SIGNOFF PASS at
                             both levels, every own check passes
=====  =======  ===========  ==============================================================

S9 carries the fixes of runs S7 and S8 (``runs/s7_release.rst``): the
clock gate of the match buffer at the middle of its registers, the slew
repair in two passes, a leaf buffer for every register on a branch net,
the top's registers balanced 0.28 ns earlier, and 0.25 ns of setup margin
at the top's global route. Its top failed only where sign-off asks for a
pending row to go once nothing fails under it:

.. code-block:: text

   SIGNOFF FAIL nishio_fm (not signed off): 29 passed; failed: electrical
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row nishio_fm:electrical: remove the row

S10 builds 5ce8822, which differs from 7a39ec1 only in ``signoff/pending``,
which no stage reads. The final DEFs of both levels and the partition's slow
timing view have the same digests in S9 and S10, and ``make signoff`` wrote
the same three pictures and the same ``runs/signoff.csv``. S10's sign-off:

.. code-block:: text

   SIGNOFF PASS volume_matcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nishio_fm: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS
   flat_timing cases: PASS
   scan_shift PASS volume_matcher: 4 chains of 1156 1157 1157 1157 flip-flops, 1181 clocks, 0 failures
   scan_shift PASS nishio_fm: 4 chains of 743 743 744 95 flip-flops, 768 clocks, 0 failures
   check-reset-x: the design passes and both bad cases fail as expected
   topmetal2_spacing: PASS
   clock_trunk_audit: PASS
   signoff: every check passed

2 Figures
=========

The figures below are sign-off's for each level and the flat timing's for
both levels together, at the slow corner unless given, from S9 and S10
(the same in both).

======================================  ====================  ====================
Figure                                  S5 (release 1.0)      S9, S10 (release 1.1)
======================================  ====================  ====================
partition verdict                       PASS                  PASS
partition setup, hold (fast)            +0.322, +0.028 ns     +0.265, +0.083 ns
partition clock skew                    0.268 ns              0.203 ns
partition placed cells                  32,716                32,596
partition worst slew at slow            passes                0.846 ns
top verdict                             OPEN, electrical      PASS
top setup, hold (fast)                  +0.309, +0.063 ns     +0.161, +0.094 ns
top worst slew at slow                  1.298 ns, 13 pins     0.897 ns, none over
top placed cells                        14,397                13,709
top static IR drop                      0.481%                0.226%
flat setup, hold (fast)                 +0.421, +0.028 ns     +0.163, +0.083 ns
flat clock spread, latest arrival       0.543, 4.128 ns       0.476, 3.873 ns
flat clock transition                   0.351 ns              0.280 ns
longest scan link, top                  690 um (no limit)     385 um (limit 450)
antenna rounds, top and partition       5 and 1               2 and 1
trunk audit, partition                  0 of 762 fail         0 of 699 fail
trunk audit, top                        0 of 310 fail         0 of 296 fail
``make signoff`` wall time              1 h 27 min            1 h 26 min (S10)
======================================  ====================  ====================

The top's worst slew pins at each corner, from its sign-off:

.. code-block:: text

   slew/func/slow_1p08V_125C_eol pass: 0 pins over; worst place8052/A 0.8973 ns (at most 1)
   slew/func/typ_1p20V_25C pass: 0 pins over; worst u_result_merge/_0706_/B1 0.5983 ns (at most 1)
   slew/func/fast_1p32V_m40C pass: 0 pins over; worst u_result_merge/_0706_/B1 0.464 ns (at most 1)

Flat timing over both netlists at the slow corner:

.. code-block:: text

   setup/func/slow_1p08V_125C_eol    PASS  WNS +0.163 ns, TNS 0.000 ns, 0 failing endpoints
   hold/func/fast_1p32V_m40C         PASS  WNS +0.083 ns, TNS 0.000 ns, 0 failing endpoints
   skew/clk/func/slow_1p08V_125C_eol PASS  20738 flip-flops at 3.183 to 3.659 ns, mean 3.301,
     spread 0.476 ns (limit 0.6), insertion 3.873 ns (limit 5.1),
     latest u_register_bridge/read_data[12]$_DFF_P_/CLK
   clock_slew/func/slow_1p08V_125C_eol PASS  37816 clock tree pins, worst 0.280 ns at
     u_volume2/clkbuf_0_u_scoring/g_likelihood[1].u_lane/handoff_clk/A, 0 over 0.5 ns

The correlation of the global route's timing view with extraction on the
50 worst nets (``make rc-correlation``): partition 1.489 mean, 1.981 worst;
top 1.347 mean, 1.797 worst. The slew view was not read on S9.

3 Top route
===========

The top's detailed route reached no markers in 12 iterations, and its
antenna check passed after two rounds of repair (48 and 4 nets), the
partition's after one (8 nets). The ECO stage found no pin over the limits
on either level's routed extraction (worst slew slack +0.103 ns at the top,
+0.154 ns in the partition) and left both databases as they were.

.. code-block:: text

   Number of violations by iteration (DRT-0199), top, S9:
   11337 4397 3946 198 55 54 39 39 1 1 1 0
   antenna round 1: 1616 180 155 54 33 33 0
   antenna round 2: 152 8 2 0

4 Hand-off
==========

``make handoff`` took 3 min 22 s after S9 and 3 min 44 s after S10, with
the same results. The manifest names commit 5ce8822 with four changed files,
the sign-off record and the three pictures that ``make signoff`` writes into
``runs/``. The GDS check found every cell
defined once and none doubled, the netlist comparison found the hand-off
netlists byte for byte the ones that sign-off's gate-level simulation ran
(12 of 12 runs passed at each level), the grade check compared 196,712
values with no failure, and the trunk audits passed. The partition's Liberty
views, the flow's and the hand-off's, were written again from this closure,
one corner a session.

.. code-block:: text

   check_gds: 354 cells in nishio_fm, top included, each defined once and none doubled
   nishio_fm                                  1        1     444603  5494.64 x 2453.51 ok
   volume_matcher                             4        4     277949  1804.80 x 1126.44 ok
   RM_IHPSG13_1P_512x64_c2_bm_bist            8        8       6019  784.48 x 191.56 ok
   RM_IHPSG13_2P_512x32_c2_bm_bist            8        8       7719  685.49 x 220.00 ok
   compare_netlist: gatesim pass, 12 of 12 runs on .../signoff/nishio_fm/layout/final.v passed
   compare_netlist: PASS

5 Wall time
===========

=================================================  ==========
Target (S10)                                       Wall time
=================================================  ==========
partition, floorplan to final database (stages)    865 s (route 573 s)
top, floorplan to final database (stages)          1,429 s (route 1,261 s)
``make signoff`` in all, with synthesis and GDS    1 h 26 min
``signoff-volume_matcher``                         1,206 s
``signoff-nishio_fm``                              1,198 s
``flat-timing``                                    151 s
``flat-timing-cases``                              104 s
``check-final-floorplan``                          15 s
``check-final-scan``                               26 s
``check-reset-x``                                  4 s
``check-topmetal2``                                7 s
``check-clock-trunks``                             14 s
``rc-correlation``                                 23 s
``make handoff``                                   3 min 44 s
=================================================  ==========

S9 took 1 h 28 min for ``make signoff`` and 3 min 22 s for ``make handoff``,
its stages 940 s (partition) and 1,648 s (top). Stage times differ between
the two because other runs shared the machine with each.

6 Not run or unchecked
======================

The slew view's correlation was read by hand on S7 only. The runs were made
once each on this machine, at 8 threads.
