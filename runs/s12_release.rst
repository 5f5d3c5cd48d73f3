==========================================
S12: release run of 1.3
==========================================

1 Run
=====

S12 lays both levels out again with the clock trunk fix of design review K1
and makes revision 2 on them by the ECO of release 1.2. It ran in two parts
on one machine at 8 threads, started at the start of a session:

- The base layout: ``make signoff NUM_CORES=8`` in a fresh clone of db0deb7
  with an empty build folder, from 07:58 UTC. It built and signed off the
  partition and the top of revision 1 and ran every own check on them, and
  was stopped by hand at 12:07, when ``signoff-checks`` had ended with
  ``signoff: every check passed`` and the target went on to the ECO.
- The ECO: ``make eco-signoff NUM_CORES=8`` in a second clone, on a copy of
  the first clone's build folder, started at 10:48 beside the base's
  sign-off so that both would end within the session. At db0deb7 the top's
  ECO stage stopped (FLW-0206): the route had put three antenna diodes on
  the bridge's ``forward_address[2]``, which the stage counted as loads, so
  that the net stood at the fanout limit where the patch reads
  ``access_address[2]``. Sign-off's fanout check does not count diodes (the
  partition of this run signs off with a net of 8 loads and 6 diodes), and
  bf0dd9b makes the stage count as sign-off does. The ECO was run again at
  bf0dd9b from 11:27 on the same copy.

No input of the base layout differs between db0deb7 and bf0dd9b (the later
commits change documents, comments, the ECO configurations' ``frozen``
reason and the ECO stage), so ``make signoff`` at bf0dd9b builds the same
base and then this ECO.

.. code-block:: text

   SIGNOFF PASS volume_matcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS nishio_fm: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS
   flat_timing cases: PASS
   scan_shift PASS volume_matcher: 4 chains of 1156 1157 1157 1157 flip-flops, 1181 clocks, 0 failures
   scan_shift PASS nishio_fm: 4 chains of 743 743 744 95 flip-flops, 768 clocks, 0 failures
   topmetal2_spacing: PASS
   clock_trunk_audit: PASS
   signoff: every check passed

2 Clock trunks
==============

The clock tree stage now takes a trunk to be a clock net that drives a
buffer, inverter or clock gate that is a stage of the tree, and gives every
register on a trunk a leaf buffer of its own.

==============================================  ===================  ===================
Figure (S12)                                    Partition            Top
==============================================  ===================  ===================
trunks with registers given leaf buffers        2                    8
trunk nets on the rule                          701                  292
trunk audit: trunk nets, segments               701, 4,073           292, 2,368
trunk audit: faults                             0                    0
nearest other net to a trunk segment            0.440 um             0.435 um
clock nets neither trunk nor leaf               0                    2
==============================================  ===================  ===================

In the partition the two are the branches that run A2 found without the
rule in release 1.1: ``clknet_leaf_26_net13054`` and
``clknet_leaf_30_net13054``, each with an SRAM's clock pin beside padding
buffers and clock gates. Each SRAM is now clocked from a ``sg13g2_buf_8``
beside it, and both branches are trunks on the rule, routed on Metal4 and
Metal5 alone. At the top the eight leaf buffers clock nine registers that
the tree builder hung on branches, as in S7: five of the distribution
arbiters, the flash router's ``fl_ready``, a point queue's write pointer,
the match buffer's ``mr_data[29]`` and the first stage of the register
bridge's request synchronizer. Release 1.1's flow gave such registers of
the top leaf buffers too, by a test of its own.

The top's two other clock nets are the outputs of the leaf split buffers
``clock_leaf_split_7_2`` and ``clock_leaf_split_8_1`` (``sg13g2_buf_8``),
each of which drives nothing but one of the tree builder's dummy loads: the
split of a leaf's loads by place put a dummy load in a group of its own.
They clock no register and were left as they are.

3 Base layout
=============

Sign-off's figures for each level and flat timing's for both levels, at the
slow corner unless given, beside release 1.1's (S10, which E1 repeated).

=========================================  ===================  ===================
Figure                                     S10 (release 1.1)    S12 (base)
=========================================  ===================  ===================
partition setup, hold (fast)               +0.265, +0.083 ns    +0.266, +0.082 ns
partition hold (slow)                      +0.243 ns            +0.237 ns
partition worst slew                       0.846 ns             0.860 ns
partition clock skew, insertion            0.203, 2.325 ns      0.209, 2.325 ns
partition static IR drop                   0.028%               0.028%
partition placed cells, registers          32,596, 4,627        32,603, 4,627
partition power                            26.74 mW             26.74 mW
top setup, hold (fast)                     +0.161, +0.094 ns    +0.092, +0.078 ns
top worst slew                             0.897 ns             0.914 ns
top static IR drop                         0.226%               0.309%
top placed cells                           13,709               13,557
flat setup, hold (fast)                    +0.163, +0.083 ns    +0.123, +0.082 ns
flat clock spread, latest arrival          0.476, 3.873 ns      0.417, 3.803 ns
flat clock transition                      0.280 ns             0.280 ns
SRAM clock pins before the flip-flops'     not read             0.41 to 0.73 ns
mean (flat)
longest scan link, top and partition       385, 343 um          406, 343 um
antenna rounds, top and partition          2 and 1              2 and 1
slew view against extraction, worst        1.275, 1.361         1.274, 1.364
(partition, top)
=========================================  ===================  ===================

What moved, and why:

- The partition changed in its clock tree alone: two leaf buffers, and the
  two branches above them routed as trunks. Its setup, skew and insertion
  moved by 1 to 6 ps. The two SRAMs behind the new buffers are clocked a
  stage later than before, which took the SRAM clock pins to 0.41 to
  0.73 ns before the mean of the flip-flops.
- The top was placed and routed again on the partition's new models, and
  its clock tree stage gave eight registers leaf buffers. Its worst setup
  path is, as in S10, the ``mr_ready`` port path into the match buffer
  (``u_result_merge/mr_data[23]``, design review I13), +0.092 ns: the
  input buffer ``input1989`` (``sg13g2_buf_1``) drives 47.7 fF at 0.325 ns
  and the cone's fanout buffers ``place7429`` and ``place7428``
  (``sg13g2_buf_1``) reach 0.63 ns of slew, which the placement gave this
  time. The top's worst slew, 0.914 ns, is on ``place9148/A``, a repeater
  wire between two ``sg13g2_buf_4`` of the slew repair (``net9148``), over
  the aim of 0.9 ns and under the 1.0 ns limit; the base is repaired with
  the 26% margin of release 1.1 (constraints, section 5.5). The top's
  static IR drop peaks at the junction of the L as before.
- Flat timing: the spread and latest arrival came down (0.417 and
  3.803 ns), and setup follows the top's port path.

4 ECO of revision 2
===================

The ECO stage, at bf0dd9b, gave the figures below beside E1's on release
1.1's layout. Each cell and net is listed with its reason in
``build/eco/<level>/reports/6_1_eco_changes.rpt``.

==================================  ===========  ===========  ===========  ===========
Figure                              Partition    Partition    Top E1       Top S12
                                    E1           S12
==================================  ===========  ===========  ===========  ===========
cells added by the stage            70           70           34           41
  patch logic, new flip-flop        44, 1        44, 1        10, 0        10, 0
  tap buffers                       16           16           19           15
  slew repair of new nets           9            9            1            3
  antenna diodes                    0            0            4            13
nets routed again (stage)           166          155          95           147
  new                               70           70           30           28
  release nets with changed pins    52           52           20           20
  moved by the router               44           33           45           99
routing markers, antennas at end    0, 0         0, 0         0, 0         0, 0
antenna rounds                      0            0            1            1
worst slew of a changed net         0.666 ns     0.666 ns     0.643 ns     0.612 ns
(placement, slew view; aim 0.660)
==================================  ===========  ===========  ===========  ===========

The partition's ECO is E1's but for the router, which moved 11 release nets
fewer. At the top the route of the new nets left 6 antenna violations, and
its one antenna round put 13 diodes in and routed again, which moved 99
release nets to make room against E1's 45: 147 nets in all against the
ECO's target of at most 100 (``signoff/nishio_fm_eco.toml``). Four inputs
that E1 read through taps (access address bits 2, 3 and 5 and one read data
next state) are read straight in S12, since their nets there have room
under the fanout limit, diodes not counted, and their drivers stand within
100 um of the patch cells.

Sign-off of the ECO configurations, at bf0dd9b:

- ``volume_matcher-eco``: ``SIGNOFF PASS``, 30 passed. ``frozen``: 0
  changes in placement, pins, pin order and outline; goals: 70 cells added
  (at most 80), 0 removed, resized or moved, 155 nets routed again (at most
  250). Setup +0.250 ns (E1 +0.250), hold +0.082 ns at fast and +0.233 ns
  at slow, worst slew 0.860 ns, 32,673 placed cells, 4,628 registers.
- ``nishio_fm-eco``: the first run was started by hand beside the
  partition's, to end within the session, and five of its checks need the
  partition's report, which did not exist yet (``levels``, ``power``,
  ``ir``, ``drc``, ``lvs``: "there is no file
  build/eco/signoff/volume_matcher/report.json"), so the run is void. In
  it ``goals`` failed on ``nets_rerouted: 142 (at most 100)``, and every
  other check passed: ``frozen`` (placement, pins, pin order, outline
  kept), ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``electrical``,
  ``slack`` (setup +0.092 ns, hold +0.078 ns at fast), ``antenna`` and
  the rest. The second run, started at 13:13 once the partition's report
  existed, had passed every check that it had reached at 13:35 (28 of
  them, ``power``, ``ir`` and ``lvs`` among them) and was in ``drc``;
  ``levels`` and ``goals`` had not run.

The project's own checks on the ECO'd layouts were run by hand with the
ECO's make variables, after the stop of ``make``:

.. code-block:: text

   clock_trunk_audit: PASS (partition 701 trunk nets, 4,073 segments; top 292, 2,368)
   topmetal2_spacing: PASS (both levels)
   check_floorplan: PASS, chains on clk balanced (1157 1157 1157 1157) and (743 743 744),
                    longest scan link 343 um and 406 um; the bad case with a 1 um limit fails
   scan_shift PASS volume_matcher: 4 chains of 1157 1157 1157 1157 flip-flops, 1181 clocks, 0 failures
   scan_shift PASS nishio_fm: 4 chains of 743 743 744 95 flip-flops, 768 clocks, 0 failures
   reset_xcheck PASS, and both bad cases fail

Flat timing over the ECO'd levels, which needs the top's sign-off folder,
was not run.

5 Hand-off
==========

``make handoff NUM_CORES=4`` on the base took 8 min 57 s and passed every
check: the GDS check (354 cells in ``nishio_fm``, each defined once, the
four partitions and 16 SRAMs placed as the DEFs give), the netlist
comparison with sign-off's gate-level netlists (12 of 12 runs passed at
each level), the grade check (196,712 values, 0 failures) and both trunk
audits. Each setup figure and fast-corner hold figure of its timing reports
equals sign-off's. ``make handoff-eco`` was not run.

6 Wall time
===========

=================================================  ==========
Target (S12)                                       Wall time
=================================================  ==========
partition, floorplan to final database (stages)    2,053 s (route 1,323 s)
top, floorplan to final database (stages)          5,316 s (route 4,797 s)
``signoff-volume_matcher``                         2,359 s
``signoff-nishio_fm``                              4,024 s
``flat-timing`` and its cases                      388 s and 240 s
base, ``make signoff`` to the stop                 4 h 9 min
ECO at bf0dd9b: patch, stages, views, GDS          49 min (11:27 to 12:16)
=================================================  ==========

Beside the base ran, at other times: run A2 (6 threads, then the top at a
low priority), the latency probes of run L1 (3 threads), a CI run (6
threads) and, from 10:48, the ECO. The top's route took 80 min against
E1's 45 for the same stage.

7 Not run or unchecked
======================

The base ran once, at 8 threads. The ECO's sign-off is incomplete (section
4), flat timing over the ECO'd levels and ``make handoff-eco`` were not
run, and the ECO's new routes were not correlated with extraction.
