=================================================
W5: channel repeaters, antennas and the mouths
=================================================

1 Antenna cause
===============

Runs S3 to S5 passed the top's antenna check only in the fifth round of
repair after detailed routing. The round that remained was always on a run
between two channel repeaters. S5's report gives the following lines for
its last violation.

.. code-block:: text

   Net: channel_repeater_483_net
     Pin:   channel_repeater_484/A (sg13g2_buf_4)
       Layer: Metal2
         Cumulative area ratio:  349.59
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The repeaters stand 600 um apart, and the router may take a whole run on
Metal2, 120 um2 of metal against the 0.3146 um2 gate of a ``sg13g2_buf_4``,
a ratio of 381. The technology LEF raises the limit to 3,200 only once a
diode is joined at the layer checked, and the diode beside each repeater
was often joined from Metal3, so the Metal2 step kept the limit of 200.

2 Fix
=====

The repeaters are ``sg13g2_buf_8``, whose gate (0.7254 um2) holds a full
600 um Metal2 run at 165, and the diode beside each repeater is left out.
A buf_8 takes 6.24 um of a row, about what a buf_4 and its diode took.

3 Congestion at the mouths
==========================

Runs with the kit's wire RC (W1) and the partition's new loads (W2) made the
top's first global route take 27 to 116 rounds of rip-up where S5 took 4,
and the router detoured some nets by several millimetres. The worst were
the local clock nets of the match buffer in the south strip, such as
``clknet_0_u_result_merge/spare_clk``, whose guides ran from (1814, 7) to
(3650, 1180) um for loads within 200 um of the driver (1.42 ns of clock
slew). Each change was tried alone on S5's top at ``NUM_CORES=3``, from
placement to global route.

=================================  =================  =====================
Change from S5 alone               Rounds of rip-up   Setup before repair
=================================  =================  =====================
none (S5)                          4                  -0.05 ns
``sg13g2_buf_8`` repeaters         9                  -0.09 ns
no layer adjustment                4                  -0.05 ns
partition views with new loads     94, not ended      not reached
kit's wire RC                      116, not ended     not reached
=================================  =================  =====================

The new views and the new RC both changed the timing-driven placement, and
in both the placer's own cells filled the south strip at the match channel's
mouth to 50% (36% in S5) and the crossing of the middle channel with the
match channel to 32% (18%). Soft blockages over those two spots during global
placement (``place_keepouts``) took the route of the full change set back to
9 rounds. The last register clock pad, a ``sg13g2_buf_2``, forks to the top
region's tree and down the match channel, and drove it at 0.565 ns of clock
slew, so the pads are ``sg13g2_buf_4``. The figures below are from the top
on the partition views of the new closure, at ``NUM_CORES=8``, at global
route.

=============================  ===============  ===============  ===============
Figure (global route, slow)    keepouts,        keepouts,        keepouts, buf_4
                               buf_2 pads       buf_4 pads       pads, no diodes
=============================  ===============  ===============  ===============
rounds of rip-up               9 (at 5 cores)   46               9
setup WNS                      +0.019 ns        -0.006 ns        +0.023 ns
hold WNS (fast)                +0.097 ns        +0.100 ns        +0.097 ns
worst clock slew               0.565 ns         1.417 ns         0.295 ns
register latency spread        0.587 ns         1.518 ns         0.589 ns
=============================  ===============  ===============  ===============

The 46 rounds of the middle column show how close the mouth still is to its
capacity. Removing the 521 diodes took that many pins out of the channels,
most of them at the match channel's foot, where the repeaters of about 60
chains stand together.

4 Not checked
=============

Release run S6 stopped in the top's detailed route before the first
antenna check (``runs/s6_release.rst``). The partition needed one round in
S6, as in S5.

5 Routed top
============

Run S7 (045a4af, ``runs/s7_release.rst``) routed the top with the buf_8
repeaters. Its route passed the antenna check after three rounds of repair,
against five in S5 (its route log), and its partition after one:

==================================  ==============  ==============
Antenna check after each route      S5 top          S7 top
==================================  ==============  ==============
first route                         38 nets         49 nets
after round 1                       5               6
after round 2                       1               1
after round 3                       1               0
after round 4                       1               not needed
after round 5                       0               not needed
==================================  ==============  ==============

In S7 the aim of both levels clean within two rounds was met by the
partition and not by the top. The release run of 1.1, S10, routed the top
clean after two rounds (48 and 4 nets) and the partition after one (8 nets)
(``runs/s10_release.rst``), so the aim is met there, with no round to
spare at the top. The 49 nets of S7's first check are not the repeater runs:
they are the distribution bus into the partitions (``dist_data``,
``dist_kind``), the forward bus of the register bridge, partition result
outputs, the core reset's first stage and about 20 buffered nets of the
channels, each over the ratio of 200 on Metal2 or Metal3 at a gate beside a
partition edge. Their cause was not worked on further.
