==========================================
E1: release run of 1.2
==========================================

1 Run
=====

E1 is ``make signoff NUM_CORES=8`` in a fresh clone of bd021f1 with an empty
build folder, started at 20:00 UTC at the start of a session, followed in
the same clone by ``make handoff NUM_CORES=8`` and
``make handoff-eco NUM_CORES=8``. ``make signoff`` builds release 1.1 from
the committed RTL and scripts and signs it off with every own check, then
applies ``eco/rev2.patch`` to a copy, runs the ECO stage on both levels'
final databases, writes the partition's views again from its ECO'd
database and signs off both ECO configurations with the own checks on the
ECO'd layouts. It ran without a stop and ended with status 0:

.. code-block:: text

   SIGNOFF PASS volume_matcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nishio_fm: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: every check passed
   eco-source: eco/rev2.patch applied in build/eco/rev2
   SIGNOFF PASS volume_matcher-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS nishio_fm-eco: 31 passed; not applicable: rebuilt, faults, record
   flat_timing: PASS
   scan_shift PASS volume_matcher: 4 chains of 1157 1157 1157 1157 flip-flops, 1181 clocks, 0 failures
   scan_shift PASS nishio_fm: 4 chains of 743 743 744 95 flip-flops, 768 clocks, 0 failures
   check-reset-x: the design passes and both bad cases fail as expected
   topmetal2_spacing: PASS
   clock_trunk_audit: PASS
   signoff: every check passed

``signoff/pending`` is empty, so every configuration is signed off. In both
ECO configurations ``frozen`` passed its four items (placement, pins, pin
order, outline: 0 changes each against release 1.1's final database) and
``goals`` its targets; ``equiv`` proved each ECO'd netlist equal to the
synthesis of the patched RTL (4,628 of 4,628 registers in the partition),
``rtl`` the synthesis equal to the patched RTL, and ``gatesim`` ran the
bench of revision 2 on each ECO'd netlist (24 of 24 runs at each level).

2 Release 1.1 rebuilt
=====================

S10's build folder was not kept (the machine it ran on was replaced), so
its databases' digests could not be compared file to file. E1's release 1.1
wrote the same ``runs/signoff.csv`` rows as S10, figure for figure, and the
same five pictures, byte for byte, as those committed from S10; the
correlation report gave S10's ratios (below). The digests of E1's release
1.1 databases are kept here for the next comparison:

.. code-block:: text

   6130f8dc2af58a51464309693418d9cb3ed93fec7c2a6599fc9506f1f4e9275b  build/volume_matcher/6_final.def
   b55beed65bd6d172a2cafea9a94358e9ed93679f0679bc50155ec2f11e7c9e0f  build/nishio_fm/6_final.def
   4f0ef9c6f8d6dd30d4f2ead4451edc34a5114d978d00ba01210287eae8e9f1eb  build/volume_matcher/abstract/volume_matcher_slow.lib

The slew view's correlation with extraction on the 50 worst nets, as
``make rc-correlation`` reports it in every release run now
(``build/<level>/rc/rc_correlation_slew_view.rpt``):

========================  ========================  ========================
Estimate on E1            Partition                 Top
========================  ========================  ========================
slew view                 1.039 mean, 1.275 worst   1.108 mean, 1.361 worst
========================  ========================  ========================

These are S10's ratios, on which the ECO's margin of 34% rests
(constraints, section 5.5). The ECO's own routes were not correlated: its
repair found 11 slew violations on the partition's new nets and 3 on the
top's, too few for a ratio.

3 ECO stage
===========

The ECO's figures equal E0's (``runs/e0_eco_trial.rst``); each cell and net
is listed with its reason in ``build/eco/<level>/reports/6_1_eco_changes.rpt``.

==================================  =========================  =========================
Figure                              Partition                  Top
==================================  =========================  =========================
Cells added by the stage            70                         34
  patch logic                       44                         10
  new flip-flop (table flag)        1                          0
  tap buffers on release nets       16                         19
  slew repair of new nets           9                          1
  antenna diodes                    0                          4
Nets routed again (stage's list)    166                        95
  new nets                          70                         30
  release nets with changed pins    52                         20
  moved by the router               44                         45
Routing markers, antennas at end    0, 0                       0, 0
Antenna rounds                      0                          1
Worst slew of a changed net         0.666 ns (placement,       0.643 ns (placement,
                                    slew view; aim 0.660)      slew view; aim 0.660)
Fill cells out under new cells,     108, 141                   53, 82
put in the gaps
Stage time                          391 s                      518 s
==================================  =========================  =========================

Why each kind was needed:

- Patch logic: revision 2's terms, mapped alone from
  ``eco/<level>_rev2_patch.v``. In the partition the decoder's count
  enables and next counts and the STATUS read, the flag's set and clear;
  at the top the ID decode of the register bridge.
- Tap buffers: an input of the patch whose release net already drove
  loads near the fanout limit of 8, or whose driver stood over 100 um from
  the patch cells, is read through a ``sg13g2_buf_2`` beside the driver, so
  that the release net gains one short branch. In the partition these read
  16 release nets of the decoder, sequencer and visibility table, with
  drivers up to 638 um from the patch; at the top the bridge's access address (16 bits), ``access_write``,
  ``core_decode`` and one read data next state.
- Repair: the new nets over the slew view's target with the 34% margin got
  buffers (9 on 5 nets in the partition, 1 at the top) and size changes of
  new cells only (10 and 3), with every release cell held.
- Antenna diodes: the top's route moved ``forward_address[10]``, a release
  net, whose Metal2 came out at a cumulative ratio of 463 against 200; one
  round put four diodes on it.
- Nets moved by the router: release nets whose wires the detailed router
  changed to make room; they keep their pins.
- The table flag joined the register leaf ``clknet_leaf_61`` (four
  registers on it with the flag), took its reset from the buffer net with
  most room, and joined the scan chain of ``u_result_mux/result_data[5]``
  24.6 um from its next flip-flop, which made the partition's chains of
  1,156, 1,157, 1,157 and 1,157 four chains of 1,157.

``frozen`` counts 30 cells added at the top, where the stage added 34 and
the placed cells rose from 13,709 to 13,743: the four antenna diodes are
the difference. It counts 165 nets routed again in the partition against
the stage's 166; the one net of difference was not traced.

4 Figures
=========

Sign-off's figures for each level and the flat timing's for both levels
together, at the slow corner unless given. S10's are release 1.1's, which
E1 repeated exactly.

=========================================  ===================  ===================
Figure                                     S10 (release 1.1)    E1 (release 1.2)
=========================================  ===================  ===================
partition setup, hold (fast)               +0.265, +0.083 ns    +0.250, +0.083 ns
partition hold (slow)                      +0.243 ns            +0.238 ns
partition worst slew                       0.846 ns             0.846 ns
partition clock skew, insertion            0.203, 2.325 ns      0.203, 2.325 ns
partition static IR drop                   0.028%               0.028%
partition placed cells, registers          32,596, 4,627        32,666, 4,628
partition power                            26.74 mW             26.75 mW
top setup, hold (fast)                     +0.161, +0.094 ns    +0.161, +0.094 ns
top worst slew                             0.897 ns             0.900 ns
top static IR drop                         0.226%               0.226%
top placed cells                           13,709               13,743
flat setup, hold (fast)                    +0.163, +0.083 ns    +0.165, +0.083 ns
flat clock spread, latest arrival          0.476, 3.873 ns      0.477, 3.875 ns
flat clock transition                      0.280 ns             0.280 ns
flip-flops on ``clk``                      20,738               20,742
longest scan link, top and partition       385, 343 um          385, 343 um
antenna rounds, top and partition          2 and 1              2 and 1, then 1
                                                                and 0 in the ECO
trunk audit, partition and top             0 of 699, 0 of 296   0 of 699, 0 of 296
=========================================  ===================  ===================

The table flags' clocks and hold in the flat timing (``-w
'*status_table_flag*'``), early to late arrival:

.. code-block:: text

   slow, func: clock 3.058 to 3.539 ns over the four copies, setup 5.510 ns, hold 0.938 ns
   fast, func: clock 1.252 to 1.485 ns over the four copies, setup 7.428 ns, hold 0.298 ns

Figures that moved, and why:

- Partition setup, +0.265 to +0.250 ns. The worst path of both is
  ``u_decoder/input_kind[1]`` to ``scan_out[2]``, the tail of a scan chain.
  The patch reads ``input_kind[1]`` through tap buffer ``eco_rev2_tap_9``
  beside it, so the flip-flop's Q drives 3 loads for 2 (18.66 fF for
  16.54 fF): its delay rose from 0.415 to 0.427 ns and the output buffer's
  from 0.538 to 0.546 ns, 20.6 ps of arrival, less 4.8 ps gained at the
  capture clock (next point). The same path gives the 16 ps at the typical
  corner.
- Partition hold at the slow corner, +0.243 to +0.238 ns (``scan_in[2]`` to
  ``u_result_mux/result_data[10]``, a corner that does not set the worst
  hold). Sign-off references the port delays to the register clock pin at
  the mean arrival. The new flip-flop moved the mean by 0.3 ps, and the
  reference went from ``u_scoring/u_voxel_stage/read_charge_yield[8]`` to
  ``u_flash_score_store/cluster_mask0[13]``, whose clock arrives 4.3 ps
  earlier at the slow corner; every port path moved by that step, and no
  path inside the partition did.
- Top worst slew, 0.897 to 0.900 ns, on ``place8052/A``, a release pin on
  ``net2134`` from ``u_register_bridge/reg_rdata[15]``. Its pins and wires are
  unchanged; the new net ``eco_rev2_tapped_7`` (a tapped access address
  bit) was routed beside it and adds 1.40 fF of coupling in sign-off's
  extraction (0.221 to 0.222 pF in all). The limit is 1.0 ns; the aim of
  0.9 ns in constraints, section 5.5, is missed by 0.3 ps.
- Partition setup at the fast and typical corners and in shift mode (6,
  16 and 6 ps): the same ``scan_out[2]`` path, or a port path moved by the
  new reference pin above.
- Flat setup in shift mode at the slow corner, +2.153 to +2.141 ns, and the
  top's sign-off in shift mode, +2.154 to +2.150 ns: recovery paths from
  ``rst_n`` through the top's reset buffers. The top's reset net ``net7947``
  (``place7948`` to 15 loads, ``place7947`` among them) gained 3.0 fF in
  sign-off's extraction, 1.1 fF of it coupling to the new nets
  ``eco_rev2_n24`` and ``eco_rev2_tapped_12`` routed beside it, and
  ``place7947`` came out 11 ps later. It is the coupling of V10 (design
  review) again, on a path with 2.1 ns in hand.
- Flat setup in the functional mode rose 2 ps and the spread and latest
  arrival 1 to 2 ps, from the four flags on existing leaves and the loads
  of the taps.

Every other figure is within 2 ps of S10's, or equal.

5 Hand-off
==========

``make handoff`` (release 1.1, ``build/handoff/``) took 6 min 11 s and
``make handoff-eco`` (release 1.2, ``build/eco/handoff/``) 7 min 25 s, both
passing every check: the GDS check, the netlist comparison with the netlists
that sign-off's gate-level simulation ran (12 of 12 bench runs passed on each
ECO'd netlist), the grade check and both trunk audits. The manifests name
bd021f1 with three changed files, the sign-off record and the two pictures
that the ECO's sign-off wrote into ``runs/``. The partition's LEF abstract of
release 1.2 is the same file as release 1.1's, since the ECO keeps pins and
outline, and the top was routed and signed off on it.

.. code-block:: text

   check_gds: 356 cells in nishio_fm, top included, each defined once and none doubled
   nishio_fm                                  1        1     446368  5494.64 x 2453.51 ok
   volume_matcher                             4        4     278981  1804.80 x 1126.44 ok
   RM_IHPSG13_1P_512x64_c2_bm_bist            8        8       6019  784.48 x 191.56 ok
   RM_IHPSG13_2P_512x32_c2_bm_bist            8        8       7719  685.49 x 220.00 ok
   compare_netlist: gatesim pass, 12 of 12 runs on .../eco/signoff/nishio_fm/layout/final.v passed
   compare_netlist: PASS

6 Wall time
===========

E1 ran on a replaced machine whose stages took about twice S10's time
(partition route 1,177 s against 573 s), with nothing else running but a
CI run of 19 min in its first 20 minutes and another during the hand-off.

=================================================  ==========
Target (E1)                                        Wall time
=================================================  ==========
partition, floorplan to final database (stages)    1,853 s (route 1,177 s)
top, floorplan to final database (stages)          3,075 s (route 2,671 s)
release 1.1 built and signed off, own checks       3 h 0 min
``signoff-volume_matcher``                         2,321 s
``signoff-nishio_fm``                              2,623 s
``flat-timing`` and its cases                      305 s and 189 s
ECO: patch, stages, views, GDS                     about 21 min
ECO stage, partition and top                       391 s and 518 s
``signoff-volume_matcher`` (ECO)                   2,246 s
``signoff-nishio_fm`` (ECO)                        2,466 s
``flat-timing`` (ECO)                              369 s
``make signoff`` in all                            4 h 46 min 45 s
``make handoff``, ``make handoff-eco``             6 min 11 s, 7 min 25 s
=================================================  ==========

7 Not run or unchecked
======================

Each run was made once, at 8 threads. The ECO's new routes were not
correlated with extraction on their own (too few nets). The one-net
difference between the stage's list and ``frozen``'s count in the partition
was not traced.
