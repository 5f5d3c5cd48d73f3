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
  the first clone's build folder, started at 10:50 beside the base's
  sign-off so that both would end within the session. At db0deb7 the top's
  ECO stage stopped (FLW-0206): the route had put three antenna diodes on
  the bridge's ``forward_address[2]``, which the stage counted as loads, so
  that the net stood at the fanout limit where the patch reads
  ``access_address[2]``. Sign-off's fanout check does not count diodes (the
  partition of this run signs off with a net of 8 loads and 6 diodes), and
  bf0dd9b makes the stage count as sign-off does. The ECO was run again at
  bf0dd9b from 11:42 on the same copy.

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

To be filled from the ECO's sign-off.
