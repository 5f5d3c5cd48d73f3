==========================================
S3 to S5: release runs and release 1.0
==========================================

1 Runs
======

Each run is ``make signoff NUM_CORES=8`` in a fresh clone with an empty build
folder, followed by ``make handoff NUM_CORES=8`` in the same clone. S5 is
release 1.0. The runs below were started from the commits given.

=====  =======  ===========  ==============================================================
Run    Commit   Started      Result
=====  =======  ===========  ==============================================================
S3     2392718  23:15 UTC    stopped at the top's detailed route: one antenna violation left
                             after five rounds (FLW-0183)
S4     084baa9  23:58 UTC    both levels to GDS in 51 min, then make stopped: the chip
                             picture's rule stood in the per-level part of the Makefile
S5     2c04d94  00:53 UTC    release 1.0, every target ran; partition SIGNOFF PASS, top SIGNOFF OPEN on
                             electrical, every own check passes
=====  =======  ===========  ==============================================================

S3 was the first run with the trunk route of run R5, the top's channel
repeaters of run T4 with 30% of the slew limit in hand at global route, the
partition's timing views read without the SDC's driving cell, and the ECO
stage that writes its result before the second extraction. Its partition
built cleanly. At the top the runs between two channel repeaters, up to
600 um of Metal2, carried an antenna ratio of 346 against 200, and the
diode repair left one of them after five rounds. Every repeater now gets
its own diode (084baa9). With that change the same top, built in a copy of
S3's folder, routed after five rounds, the last violation again on a run
between two repeaters.

S4 built both levels with that fix, and S5 differs from it only in the
Makefile. The stages of S5 are identical to S4's: the partition's final
DEF, its slow timing view and the top's global route database have the same
digests in both builds. The sign-off command and the checks were run on S4's
build once its stages had ended, and gave the figures below, which S5
repeated.

2 Figures
=========

The figures below are sign-off's for each level and the flat timing's for
both levels together, at the slow corner unless given.

======================================  ====================  ====================
Figure                                  S2 / S2b              S5
======================================  ====================  ====================
partition verdict                       PASS                  PASS
partition setup, hold (fast)            +0.315, +0.025 ns     +0.322, +0.028 ns
partition clock skew                    0.257 ns              0.268 ns
partition placed cells                  32,715                32,716
top verdict                             FAIL (S2b)            OPEN, electrical
top setup, hold (fast)                  +0.106, +0.057 ns     +0.309, +0.063 ns
top slew over 1.0 ns                    42 pins, 1.409 ns     13 pins, 1.298 ns
top placed cells                        13,490                14,397
top static IR drop                      0.542%                0.481%
flat setup, hold (fast)                 +0.220, +0.025 ns     +0.421, +0.028 ns
flat clock spread, latest arrival       0.625, 4.225 ns       0.543, 4.128 ns
flat clock transition                   0.543 ns              0.351 ns
trunk audit, partition                  527 of 762 fail       0 of 762 fail
trunk audit, top                        166 of 325 fail       0 of 310 fail
======================================  ====================  ====================

The top's sign-off reports its open item as below.

.. code-block:: text

   SIGNOFF OPEN nishio_fm (not signed off): 29 passed; open: electrical
   slew/func/slow_1p08V_125C_eol fail 13 pins over; worst
     u_flash_router/row_2[18]$_DFF_P_/SCD 1.298 ns (at most 1)
   slew/func/typ_1p20V_25C pass 0 pins over; worst
     u_flash_router/row_2[18]$_DFF_P_/SCD 0.7196 ns (at most 1)

The four worst pins are the loads of ``u_register_bridge/access_address[1]``,
a ``sg13g2_sdfrbpq_1`` placed at (3,253, 1,217) um in the notch strip, 550 um
east of its two buffers and the scan input of a flash router register
(194 fF). The ECO stage found 13 violations on the extracted routes and
repaired them to 9, but its buffers were legalized away from their nets and
the worst rose to 2.044 ns, so the repair was set aside.

3 Hand-off and audit excerpts
=============================

``make handoff`` timed both levels again on the hand-off SPEF. The first
lines of two reports are given below.

.. code-block:: text

   level      volume_matcher
   mode       func
   corner     slow_1p08V_125C_eol
   parasitics volume_matcher_max.spef
   worst slack max 0.322
   worst slack min 0.144

   level      nishio_fm
   mode       func
   corner     fast_1p32V_m40C
   parasitics nishio_fm_min.spef
   note       estimate, the partitions are timed by their Liberty models (abstracts)
   worst slack max 2.446
   worst slack min 0.063

The partition's worst setup path at slow is a recovery check from the reset
synchronizer to the flash and score store, with 0.322 ns to spare. The
trunk audit lists every segment with its width and its spacing to the
nearest shape of another net, as in these lines of the top's report.

.. code-block:: text

   clock_trunk_audit: 2319 trunk segments on Metal4 Metal5, 0 closer than
     twice the minimum spacing to another net, nearest 0.435 um
   net10076  Metal5  (1809.120, 1188.600)  (1812.480, 1188.600)  0.400  0.540  ok
   net10076  Metal4  (1819.680, 1188.600)  (1819.680, 1192.800)  0.400  0.560  ok

4 Wall time
===========

The wall time of S5's targets is given below.

=================================================  ==========
Target (S5)                                        Wall time
=================================================  ==========
partition, floorplan to final database (stages)    827 s (route 570 s)
top, floorplan to final database (stages)          1,889 s (route 1,150 s, ECO 550 s)
``make signoff`` in all, with synthesis and GDS    1 h 27 min
``signoff-volume_matcher``                         969 s
``signoff-nishio_fm``                              1,099 s
``flat-timing``                                    147 s
``flat-timing-cases``                              103 s
``check-final-floorplan``                          10 s
``check-final-scan``                               19 s
``check-reset-x``                                  3 s
``check-topmetal2``                                7 s
``check-clock-trunks``                             12 s
``make handoff``                                   3 min 7 s
=================================================  ==========

The manifest names commit 2c04d94 with four changed files, which are the
sign-off record and the three pictures that ``make signoff`` writes into
``runs/``.

5 Not run or unchecked
======================

The netlists of the hand-off were not simulated. The top's route passed its
antenna check only in the last allowed round, so it has no margin there.
