================================
S2: release run of both levels
================================

1 Run
=====

S2 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty build
folder, started from 0a255c0 at 18:42 UTC and run without interruption to
its end at 20:16 UTC (1 h 34 min). It was started in the session's third
hour, after the closure changes had been merged, and not at the start of a
session. The wall time of each target is given below.

=================================================  ==========
Target (S2)                                        Wall time
=================================================  ==========
partition, synthesis to GDS and timing views       about 19 min (route 697 s)
top, synthesis to GDS                              about 30 min (route 784 s, ECO 802 s)
``signoff-volume_matcher``                         1,034 s
``signoff-nishio_fm``                              1,285 s
``flat-timing``                                    157 s
``flat-timing-cases``                              99 s
``check-final-floorplan``                          27 s
``check-final-scan``                               48 s
``check-reset-x``                                  4 s
``check-topmetal2``                                10 s
``check-clock-trunks``                             5 s
=================================================  ==========

The top's ECO stage accepted a repair that halved the slew violations (42
to 22) but raised the worst from 1.41 ns to 3.56 ns: repair buffers meant
for the blocked channels were legalized far from their nets. Its full
re-route also left 10,581 Metal2 minimum-area markers that the detailed
router did not report. The top therefore failed ``routing``, ``drc``,
``slack`` (-1.648 ns on the scan path through the slowed wire) and
``electrical`` in S2. The ECO now sets aside a repair that leaves a worse
slew (093dbf5). S2b is the same build with that rule: the S2 folder was
copied, the ECO stage ran again on the unchanged routed top and set its
repair aside, and the final database, GDS, the top's sign-off, flat timing
and the own checks were run target by target with the commands that
``make signoff`` runs. The partition is the same as in S2. The ECO log of
S2b was overwritten by a second start of the stage, which make had begun
because the copied database kept the routed database's date; that start
was stopped, the date is now set (0b32148), and the
rejected repair is the one logged in S2, since the stage is deterministic at
a fixed thread count.

2 Partition
===========

The partition was rebuilt from synthesis with the outline fixed in the
settings, shared tie cells (4,642 ties became 1,828 in run E1), a second
repair of the nets into the macros with a 60% slew margin, and the clock
tree padded from timed latencies with branch buffers every 200 um (runs
C5 to C8). Its ECO stage found nothing over the limits and left the routed
database as it was. Sign-off passed every check.

==================================  ====================  ====================
Figure (sign-off)                   S1                    S2
==================================  ====================  ====================
verdict                             OPEN                  PASS
setup slack, slow, func             +0.188 ns             +0.315 ns
hold slack, fast / typical          +0.021 / +0.090       +0.025 / +0.068 ns
clock skew / mean latency, slow     0.487 / 2.783         0.257 / 2.471 ns
slew at SRAM pins                   0.696 ns              within 0.5952 ns
port skew                           0.285 ns              0.123 ns
power, workload                     24.26 mW              27.26 mW
static IR drop                      0.037%                0.037%
cells placed / cell area            36,026 / 593,055      32,715 / 565,755 um2
utilization after routing           59.5%                 58.1%
DRC, LVS, routing markers           0, clean, 0           0, clean, 0
lines / branches / mutants          99.8 / 99.2 / 96.7%   99.8 / 99.2 / 96.7%
==================================  ====================  ====================

The final netlists hold 1,824 tie cells in the partition (4,638 in S1) and
535 at the top (1,916 in S1), so the chip's ties fell from about 20,500 to
about 7,800, and its placed cells from about 158,800 to 144,350.

Power is higher mainly because the bench's workload run is shorter
(408.5 us against 450.3 us); the workload's energy rose by 2%, from
10,926 nJ to 11,137 nJ, with the clock tree's 437 pad buffers.

3 Top
=====

The top was rebuilt from synthesis of the changed register bridge, with the
match buffer fenced beside its ports, port buffers at their pins, a
repeated ``reg_clk`` trunk up a lane of the register channel, branches to
the partitions balanced on the trunk layers' wire values, and shared tie
cells (runs T3 to T8). In S2b the top fails only ``electrical``.

==================================  ===============  ===============
Figure (sign-off)                   S1               S2b
==================================  ===============  ===============
verdict                             FAIL             FAIL (electrical)
setup slack, slow, func             -0.991 ns        +0.106 ns
hold slack, fast / typical          +0.028 / +0.137  +0.057 / +0.118 ns
slew over 1.0 ns, slow              78 pins, 1.325   42 pins, 1.409 ns
slew over 1.0 ns, typical           not read         2 pins, 1.144 ns
register clock pin slew, typical    175 ps (3 pins)  86 ps
partition pins, slow, global route  1.51 to 1.90 ns  1.07 to 1.15 ns
port skew                           0.161 ns         0.144 ns
static IR drop                      0.170%           0.542%
power, workload, with partitions    103.04 mW        115.37 mW
cells placed / synthesized          14,732 / 8,878   13,490 / 8,844
utilization after routing           62.5%            62.4%
DRC, LVS, routing markers           0, clean, 0      0 (1,103 s), clean, 0
==================================  ===============  ===============

The 42 pins are on wires that cross the channels. The worst,
``wire10162/A`` at (3,010, 34) um, is a repair buffer beside the register
port driven by ``wire10163`` at (2,368, 1,168) um, about 1.8 mm away, and
the register data inputs are taken by ``sg13g2_buf_1`` port buffers up the
register channel (``reg_wdata[18]`` to ``place9956`` over 700 um). The
global route's repair places its buffers where the channels are blocked,
so the legalizer moves them, and the ECO's repair of the same nets moved
its buffers further still. The static IR drop rose from 0.170% to 0.542%
against the locked 1%; its cause was not looked into.

4 Flat timing and own checks
============================

Flat timing read both levels' final netlists and sign-off parasitics in
one session per mode and corner, with no unannotated net. The S2b figures
are given; S2's differ only in setup (-1.739 ns on the scan path of its
ECO) and by a few picoseconds.

==================================  ===============  ===============  ==========
Item (slow corner unless named)     S1               S2b              Limit
==================================  ===============  ===============  ==========
setup, func                         -1.004 ns        +0.220 ns        0
hold, fast                          +0.021 ns        +0.025 ns        0
core clock spread, 20,738 flops     0.794 ns         0.625 ns         0.6 ns
core clock insertion (late)         5.206 ns         4.225 ns         5.1 ns
spread at typical / fast            0.431 / 0.327    0.331 / 0.198    0.6 ns
insertion at typical / fast         not read         2.459 / 1.634    5.1 ns
clock transition, any tree pin      0.768 ns         0.543 ns         0.5 ns
clock transition, typical / fast    0.444 / 0.276    0.304 / 0.180    0.5 ns
reg_clk spread / insertion          not read         0.126 / 1.639    0.6 / 5.1 ns
==================================  ===============  ===============  ==========

Both clock misses are on one branch. The gate of the register bridge's
access registers (``u_register_bridge/u_access_gate``) stands at
(2,575, 1,266) um and drives the tree's root buffer
``clkbuf_0_u_register_bridge/access_clk`` at (2,986, 1,221) um over about
455 um of wire, which gives 0.543 ns at the root's input, and its registers
are the latest of the chip (``access_address[4]`` at 3.989 ns). The tree
stage's gate buffers count only registers on the gate's own net, so they
skip a gate that drives a tree root. A repeater of a cell outside the tree
builder's list beside each distant gate was tried on the S2b placement: the
tree builder then built no tree below 17 such repeaters, and the spread at
global route grew to 2.19 ns, so the change was not kept.

The own checks gave these results on the final layouts of S2 (partition)
and S2b (top). The floorplan check passed all 51 items at the partition and
all 37 at the top, the scan shift simulation passed on both final netlists
(chains of 1,156 and 1,157, and 743, 743, 744 and 95 flip-flops), the
four-state reset check passed and failed on its two bad cases, and TopMetal2
spacing found no marker among the top's 41 lines wider than 5 um. The flat
check's bad cases failed on the partition as they must (0.862 ns of clock
transition and a 1.027 ns spread). The clock trunk audit failed at both
levels: 527 of 762 partition trunk nets (445 with a lower-layer run from pin
to pin, 181 with a stub over one row) and 166 of 325 top trunk nets.

A third attempt on the trunks, after the layer range of S1 and the padding
runs C5 to C8, routed the 508 failing trunk nets of run R4 again with the
router's layers set to Metal4 and Metal5: after ten iterations and 95
minutes it still had 13 markers, and the run was stopped.

5 Report lines
==============

From the partition's sign-off in S2 and the top's in S2b::

    SIGNOFF PASS volume_matcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   15 of 19 items passed, 26 s
            fail slew/func/slow_1p08V_125C_eol: 42 pins over; worst wire10162/A 1.409 ns (at most 1)
    PASS  drc          3 of 3 items passed, 1103 s
    SIGNOFF FAIL nishio_fm (not signed off): 29 passed; failed: electrical

From the top's sign-off in S2, on its accepted ECO::

    fail slew/func/slow_1p08V_125C_eol: 63 pins over; worst wire10179/A 3.976 ns (at most 1)
    fail setup/func/slow_1p08V_125C_eol: -1.6483 ns (at least 0), scan_in[14] to u_volume3/scan_in[2]
    fail rule/M2.d: 10581 of 'Min. Metal2 area (µm²) = 0.144'
    SIGNOFF FAIL nishio_fm (not signed off): 26 passed; failed: routing, drc, slack, electrical

From flat timing of S2b::

    skew/clk/func/slow_1p08V_125C_eol    FAIL  20738 flip-flops at 3.364 to 3.989 ns, mean 3.526,
                                               spread 0.625 ns (limit 0.6), insertion 4.225 ns (limit 5.1)
    clock_slew/func/slow_1p08V_125C_eol  FAIL  38810 clock tree pins, worst 0.543 ns at
                                               clkbuf_0_u_register_bridge/access_clk/A, 2 over 0.5 ns
