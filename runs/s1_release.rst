================================
S1: release run of both levels
================================

1 Run
=====

S1 is ``make signoff NUM_CORES=8`` in a fresh clone with an empty build
folder, started from 8b99007. The partition was built from synthesis to GDS
there. The top's global route did not converge, so the run was stopped, and
the same clone was brought to each fix in turn (bf55151, ff1b626, 7d2865b,
d69af30 and 7e44bf0, none of which touches a partition input) and rebuilt
the top with ``make gds-nishio_fm`` from the stage that each fix changed.
The sign-off of each level, flat timing and the project's own checks were
then run one target at a time, with the commands that ``make signoff``
runs. The partition's sign-off was run twice on the same layout: the first
run failed on its slew item, which the second (67c9e3c) found under its
pending row and so ended OPEN; that run's figures are in
``runs/signoff.csv``.

2 Partition
===========

The frozen RTL gave 26,688 cells at synthesis (25,307 without buffers and
ties), so the outline is 1,804.80 um by 1,126.44 um at 52.07% and a ratio of
1.6022. The detailed route ended with no marker and no antenna violation.
Sign-off passed 27 checks and failed only ``electrical``: six ``A_DIN`` pins
of the west visibility SRAM reach 0.696 ns of slew at the slow corner
against the macro's 0.5952 ns, each driven by a ``sg13g2_buf_2`` about
370 um away. Run R2, with the same flow on the earlier RTL, had none, so the
global route's 25% slew margin does not cover the placement that the repair
chose here. The next step is a repair ECO on the routed database.

==================================  ===============================
Figure (sign-off, S1)               Partition
==================================  ===============================
setup slack, slow, func             +0.188 ns
hold slack, fast / typical          +0.021 / +0.090 ns
clock spread / mean latency, slow   0.487 / 2.783 ns
register clock pin slew, typical    84 ps
port skew                           0.285 ns
power, workload                     24.26 mW
static IR drop                      0.037% (0.44 mV)
cells placed / cell area            36,026 / 593,055 um2
utilization after routing           59.5%
wire length                         1.483 m
DRC, LVS, routing markers           0, clean, 0
lines / branches / mutants          99.8% / 99.2% / 96.7% (control 100%)
==================================  ===============================

The project's own checks on the final partition: the floorplan check passed
all 50 items once its chain tracer passed delay cells (874e293), the scan
shift simulation passed with four chains of 1,156 to 1,157 flip-flops, the
TopMetal2 check found no TopMetal2 to measure, and the clock trunk audit
failed with 268 of 597 trunk nets carrying runs on Metal2 or Metal3 longer
than one row.

3 Top
=====

The first global route of the top did not converge (3,819 overflow after
two rounds of extra iterations). The congestion report put almost all of it
in gcells that the partitions block: the placer had filled the register and
clock channels with the register bridge, the result merge and their leaf
buffers, and later the register port's wires and their repair buffers
crossed ``u_volume3``. The fixes, each judged on a short global route of the
same database, were a hard blockage over the register channel above its
port band, a soft blockage over the clock channel, the top's own layer
adjustments (0.25, 0.25, 0.1, 0.1), no slew margin in the top's repair,
and a legalizer reach of half a partition. The top then routed globally with
no overflow and in detail with no marker, and its GDS carries the
partition's.

==================================  ===============================
Figure (S1)                         Top
==================================  ===============================
setup slack, slow, func             -0.991 ns (2 endpoints)
hold slack, fast / typical          +0.028 / +0.137 ns
partition pins, slow, routed        1.51 to 1.90 ns
top registers, slow, global route   4.386 to 4.729 ns
register clock pin slew, typical    175 ps at 3 reg_clk pins
port skew                           0.161 ns
static IR drop                      0.170% (2.04 mV)
power, workload, with partitions    103.04 mW
cells placed / synthesized          14,732 / 8,878
utilization after routing           62.5%
DRC, LVS, routing markers           0 (1,431 s), clean, 0
==================================  ===============================

Sign-off failed at the top on ``electrical`` (78 pins up to 1.325 ns on port
wires in the channels), ``slack`` (the ``mr_ready`` paths), ``clocks`` (the
three ``reg_clk`` pins) and ``crossings``, where the configuration named a
busy level that the bridge does not have. With the idle level named every
crossing passed in a run of ``crossings`` alone (``--out
build/crossings_check``). Every other check passed.

4 Flat timing and own checks
============================

``make flat-timing`` read both levels' final netlists and sign-off SPEFs in
one session per mode and corner, with no unannotated net.

==================================  ===============================  ==========
Item (slow corner unless named)     S1                               Limit
==================================  ===============================  ==========
setup, func                         -1.004 ns (mr_ready paths)       0
hold, fast                          +0.021 ns                        0
core clock spread, 20,738 flops     0.794 ns (4.118 to 4.912)        0.6 ns
core clock insertion (late)         5.206 ns                         5.1 ns
spread at typical / fast            0.431 / 0.327 ns                 0.6 ns
clock transition, any tree pin      0.768 ns at clkbuf_0_reg_clk/A   0.5 ns
clock transition, typical / fast    0.444 / 0.276 ns                 0.5 ns
==================================  ===============================  ==========

The partition alone passes the same check (spread 0.487 ns, insertion
3.252 ns, worst clock transition 0.357 ns), so the misses are the top's: its
partition branches were balanced on placement parasitics and arrive 0.39 ns
apart once routed (``u_volume1`` at 1.51 ns, ``u_volume0`` at 1.90 ns), and
the ``reg_clk`` root is driven over the register channel without a repeater.
The bad cases of the flat check fail as they must on the partition alone
(``make flat-timing-cases``, which runs them there since the commit after fbdcf14): the loaded
leaf gives 0.862 ns of clock transition and the delayed buffer a 1.054 ns
spread. At the top the clean run already fails the items that they break,
and the case runner there reported that they showed nothing.

The scan shift simulation passed on both final netlists (top chains of 743,
743, 744 and 94 flip-flops), as did the four-state reset check with its two
bad cases. TopMetal2 spacing found no marker among the top's 41 lines wider
than 5 um. The clock trunk audit failed at both levels (268 of 597 and 157
of 296 trunk nets with lower-layer runs). The floorplan check passed at the
partition and failed one item at the top, where chain 19 ends on the
read-data register ``reg_rdata[9]``, which the check takes for a
synchronizer's first stage.

Sign-off gives the top's die area as its bounding box (13.477 mm2); the L
outline is 10.108 mm2. The top ended ``SIGNOFF FAIL`` because its pending
list, written before the run, still held rows for checks that passed; with
the rows of ``signoff/pending`` now, which list only what failed, its open
items are ``electrical``, ``slack``, ``clocks`` and ``levels``.

5 Report lines
==============

From the partition's second sign-off run and the top's run::

    SIGNOFF OPEN volume_matcher (not signed off): 27 passed; open: electrical
    fail slew/func/slow_1p08V_125C_eol: 6 pins over; worst
      u_scoring/u_visibility_table/u_west/u_macro/A_DIN[50] 0.6955 ns (at most 0.5952)
    FAIL  drc          3 of 4 items passed, 1431 s   (top; only a stale pending row)
    fail setup/func/slow_1p08V_125C_eol: -0.99078 ns (at least 0),
      mr_ready to u_result_merge/mr_data[30]$_DFFE_PN0P_/D; 2 of 4876 endpoints miss
    fail slew/func/typ_1p20V_25C: 174.64 ps (at most 150),
      u_register_bridge/access_address[15]$_DFF_P_/CLK; 3 of 2324 pins over

From the flat run::

    skew/clk/func/slow_1p08V_125C_eol   FAIL  20738 flip-flops at 4.118 to 4.912 ns,
      mean 4.492, spread 0.794 ns (limit 0.6), insertion 5.206 ns (limit 5.1)
    clock_slew/func/slow_1p08V_125C_eol FAIL  37082 clock tree pins, worst 0.768 ns
      at clkbuf_0_reg_clk/A, 3 over 0.5 ns
    flat_timing: FAIL (5 of 32 items)
