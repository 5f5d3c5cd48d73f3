=================================================
C5 to C8: partition clock padding and trunk audit
=================================================

1 Runs
======

Runs C5 to C8 rebuild the partition from the placed database of S1
(``3_place.odb``) through the clock tree and the global route, with
``NUM_CORES=4``. C7 was routed as R3 and C8 as R4, and both were timed by
``signoff run --only timing`` and by the flat check on the partition alone.
Both routed with no marker, R3 after one round of antenna repair and R4
after two. Each run keeps the changes of the one before.

=======  ===========================================================  ==========
Run      Change                                                       Commit
=======  ===========================================================  ==========
C5       tree builder's delay buffers replaced by pads from timing    not kept
C6       clock nets estimated on Metal4 and Metal5 in the tree stage  not kept
C7       pads on register pins too, legalized before each timing      e0cbb46
C8       branch buffers every 200 um in place of 100 um               3a1c797
=======  ===========================================================  ==========

2 Cause of the spread
=====================

In S1 every gate's registers arrive within 0.04 ns of each other, so the
spread comes from the offsets between the gates and between the gated and
free registers. The tree builder balances each gate's tree by delay buffers
in front of the gate, and it misjudged them. The sequencer's current gate
(``u_current_gate``), with five levels of its own and no delay buffer, came
out earliest (2.585 ns), and the flash count gate, with two levels and nine
delay buffers, latest (3.128 ns). The tree stage estimated clock wires with the
platform's clock resistance of 2.49 ohm/um, about four times that of the
Metal4 and Metal5 routes (0.63 and 0.68 ohm/um), so a long branch looked up
to 0.3 ns slower than on its global route. The 1,029 free registers spread
by 0.24 ns among themselves. Repeaters at 100 um cost a stage (0.13 ns)
for each 100 um of branch, where the wire itself costs a few ps on these
layers.

The flow now estimates clock nets on the trunk layers, takes the tree
builder's delay buffers out (those left beside the SRAM clock pins stay)
and pads the tree again from the slow-corner latencies. A pass walks the
tree from the root and puts whole ``sg13g2_buf_8`` pads (0.116 ns each) in
front of every pin whose latest register is more than half a pad early.
Three passes, each after legalization, leave the registers within 0.16 ns
of each other at the tree stage.

3 Results
=========

The figures below are from ``build/volume_matcher/reports/5_1_grt.rpt``
(global-route parasitics, flip-flop latency, midway between early and late).

==============================  ===========  ===========  ===========  ===========  ===========
Figure (global route)           S1           C5           C6           C7           C8
==============================  ===========  ===========  ===========  ===========  ===========
slow: latency                   2.585-3.128  2.716-3.017  2.538-2.877  2.665-2.854  2.403-2.588
slow: spread / mean             0.543/2.812  0.301/2.875  0.339/2.793  0.189/2.746  0.185/2.480
fast: latency                   1.037-1.253  1.088-1.225  1.030-1.159  1.067-1.156  0.963-1.045
fast: spread                    0.216        0.136        0.129        0.089        0.082
setup WNS, slow                 +0.111       +0.223       +0.217       +0.265       +0.218
hold WNS, fast / slow           +0.095/+151  +0.092/+202  +0.100/+063  +0.099/+233  +0.084/+300
pads / trunk nets               (127)/597    314/784      297/767      364/802      437/757
cells                           36,011       36,017       35,629       35,496       35,406
==============================  ===========  ===========  ===========  ===========  ===========

Hold at the slow corner is in ps. For S1 the pad count is the tree
builder's delay buffers.

The flat check on the partition alone, with sign-off's extracted
parasitics, gives the following spread and insertion delay (latest late
arrival).

==========================  ====================  ====================  ====================
Corner                      S1                    R3 (C7)               R4 (C8)
==========================  ====================  ====================  ====================
slow, spread / insertion    0.487 / 3.252 ns      0.276 / 3.021 ns      0.281 / 2.787 ns
typical                     0.278 / 1.912 ns      0.165 / 1.778 ns      0.160 / 1.625 ns
fast                        0.194 / 1.303 ns      0.143 / 1.225 ns      0.126 / 1.100 ns
SRAM clock pins, slow       1.962 to 3.019 ns     1.867 to 2.160 ns     1.534 to 1.943 ns
setup / hold (sign-off)     +0.188 / +0.021 ns    +0.271 / +0.020 ns    +0.325 / +0.026 ns
==========================  ====================  ====================  ====================

The SRAM clock pins now come 0.52 to 0.93 ns before the flip-flops' mean at
the slow corner, where S1 had them from 0.81 ns before to 0.23 ns after.
Clock slew stays under 0.36 ns at every tree pin. Sign-off's ``electrical``
item stays open on the west visibility SRAM's ``A_DIN`` slew (0.709 ns in
R3 and 0.720 ns in R4, against 0.5952 ns), as in S1.

4 Trunk audit
=============

The audit of the routed partition fails as follows (violations by kind, and
failing nets by kind of net).

=====================================  ============  ============  ============
Figure                                 S1            R3            R4
=====================================  ============  ============  ============
trunk nets failing                     268 of 597    497 of 802    508 of 757
lower run from pin to pin              184           417           433
stub over limit                        163           154           167
lower run away from pins               1             0             6
pad and delay nets failing             67 of 125     289 of 318    314 of 346
tree nets failing                      179 of 342    186 of 354    159 of 271
split nets failing                     4 of 4        4 of 4        13 of 14
=====================================  ============  ============  ============

The global route keeps the trunks on Metal4 and Metal5, but the guides in
each pin's gcell (7.2 um square) hold every layer from Metal1 to Metal4, and
the detailed router uses the guides only as a search region: it chooses the
layer by its own cost. Under the grade's rule a trunk is 0.4 um wide on
Metal4 and Metal5 and of minimum width on Metal2 and Metal3, so a lower
layer is the cheaper one wherever it is free. In R3,
``clknet_0_u_scoring/u_score_writer/sum_clk`` has its guide on Metal5 from
957.6 to 1,051.2 um and was routed 43.7 um on Metal2 and Metal3, most of it
outside its lower guides. Stubs over the limit climb to Metal4 a few tracks away
from the pin (5.28 um on Metal3 at ``clknet_3_4_0_net13408`` in S1). Two
pins a few microns apart, as a pad and the pin it feeds, are nearly always
joined below Metal4, so the pads of C7 and C8 raised the count of failing
nets over S1. The router has no per-net layer floor, so this stays open.

5 Not checked
=============

The top was not rebuilt on the new partition. Its tree reads the partition's
mean latency from the partition's global-route report, so its balance has to
be judged again. The
full sign-off of the partition and its DRC were not run on R3 or R4.
