=====================================================
T4: port-wire slew and the register bridge's clock
=====================================================

1 Run
=====

T4 rebuilds the top from synthesis with ``NUM_CORES=4``, on the partition
views of S2, after each change below, and was judged at the global route
before it was routed. Global-route figures are from
``build/nishio_fm/reports/5_1_grt.rpt`` at the aged slow corner. The slew
figures at the global route were read on the same database with
``set_max_transition 0.826`` (the limit of 1.0 ns over the 21% by which
extraction came out slower than the estimate) and ``report_check_types
-max_slew``. The same reading gives 85 pins over 0.826 ns on S2b's global
route.

2 Cause of the slew misses
==========================

Every pin of S2b over 1.0 ns lies on a wire between the south strip and the
middle channel, or on a register bridge net that left no margin. The
lower partitions block every layer, so such a wire must climb the clock
channel or the register channel, but both repairs buffer it along a Steiner
tree that runs straight through the partition. Their buffers were then
legalized into the strips at either end of the climb. The worst pin shows
it. ``u_volume3/scan_out`` leaves the partition's north edge near the clock
channel and ends at ``scan_out[13]`` east of the register port, and its
buffers stood at (2368, 1168) and (3011, 34), so the wire between them ran
1.3 mm east along the middle channel, 1.13 mm down the register channel and
0.66 mm back west, about 3.1 mm from one ``sg13g2_buf_8``.

The other misses have the same cause in a shorter form. A register port
buffer (``sg13g2_buf_1``) drove 730 um up the lane to a buffer that the
timing-driven placer had left in the middle of it. ``u_volume1``'s scan
outputs drove the whole register channel from the partition's weak output
driver, with a buffer only at the port. The bridge's own nets over 500 um
(``access_address[13]``, ``held_write_data[25]``) passed the repair at
0.9 ns on the estimate and failed after extraction, because the repair kept
no slew margin. A margin had been tried before and was set aside, since its
buffers went deep into the partitions' outlines.

3 Fix of the slew
=================

``flow/nishio_fm/channel_repeaters.tcl`` runs in the resize stage, before
the repair. A wire whose pins span more than 600 um of the partitions' row
gets a chain of ``sg13g2_buf_4`` repeaters on the centre line of the
channel that it must climb: at its foot, at its head and evenly between.
The channel is the one in which a pin deep inside the row already stands
(a buffer of the timing-driven placer), and otherwise the one with the
shortest run from the driver to the loads. Each far load is taken over by
the last repeater that it lies beyond. In T4 185 wires got 534 repeaters.
Every stage that the repairs then see is a straight run through free rows,
so the global route's repair can keep a fifth of the limit in hand
(``grt_slew_margin 20``) without putting buffers inside a partition.

4 Cause and fix of the clock misses
===================================

The placer left the access gate beside the logic of its enable, 266 um from
the middle of its 49 registers in T4. The tree builder buffers below a gate
only, so the weak ``sg13g2_slgcp_1`` drove the wire to its tree root alone.
At the top every clock gate farther than 50 um from the middle of its loads
is now moved there before the tree is built (54 gates in T4, the access
gate the farthest). With the access registers early, the latest top
registers were those of the bridge's read gate and the flash router's skid
gate, 0.23 ns after the mean. The tree builder had put delay buffers in
front of them, and ``split_leaves`` had added a stage of its own. After
the split, a delay buffer, or a split buffer with one load, whose
registers all lie more than half a pad after the mean is taken out, the
latest first. T4 took out four (``delaybuf_0_clk`` of the read gate,
``clock_leaf_split_1_1``, ``clock_leaf_split_1_0`` and
``clock_leaf_split_0_1``).

5 Results
=========

The table below compares S2b's global route with T4's.

==========================================  ========================  ========================
Figure (global route, slow)                 S2b                       T4
==========================================  ========================  ========================
Pins over 0.826 ns of slew                  85 (1.12 ns worst)        0 (0.80 ns worst)
Top flip-flop latency                       3.465 to 3.936 ns         3.439 to 3.885 ns
Top flip-flop spread                        0.471 ns                  0.446 ns
Worst clock slew, every clock pin           0.441 ns (access root)    0.250 ns
Setup WNS (flow constraints)                0.256 ns                  0.053 ns
Hold WNS (fast)                             0.100 ns                  0.101 ns
Overflow                                    0                         0
Placed cells (from the tree builder)        13,407 (899)              13,675 (881)
==========================================  ========================  ========================

T4's setup WNS is on the flow's delay limit from ``test_mode`` to the
bridge's reset pins, whose wire now climbs the match channel through three
repeaters. Both sign-off modes hold ``test_mode`` at a constant, so this
path is not timed there.

6 Route
=======

The first detailed route of T4 stopped with one antenna violation left after
the third round (46, 4, 2 and 1 violations by round), on a repeater's run
into the bridge (``channel_repeater_457_net`` to ``held_address[1]``). The
top now allows five rounds, and the second route ended with no marker after
the fourth. The ECO stage's extraction of the routed database gives these
lines.

.. code-block:: text

   routed database: 16 slew and 0 capacitance violations at the slow corner
   u_result_merge/response_data[22]$_DFF_P_/D    1.000    1.090   -0.090 (VIOLATED)
   u_volume1/result_data[16]               1.000    1.022   -0.022 (VIOLATED)
   routed database: worst slew slack -0.090 ns

S2 gave 42 pins and 1.41 ns at the same point. No remaining pin lies on a
wire that climbs a channel. They are on nets in the middle channel and the
top region that came out at least 25% slower than the estimate, which held
every pin within 0.80 ns: two result merge nets into ``response_data``, the bridge's
scan link from ``held_write_data[16]``, and three ``u_volume1`` result
outputs whose weak partition driver reaches a top buffer about 480 um away.

The ECO stage then repaired those nets and routed again, but stopped with
one antenna violation left after its fifth round (FLW-0186), so it wrote no
database and the final stage did not run through ``make``. For the figures
below, ``final.tcl`` was run by hand on the routed database (ECO left out),
and ``signoff run --only parasitics,clocks,electrical`` was run on it in a
folder of its own.

The table below compares the routed top of S2b (sign-off and flat timing)
with T4's routed database on the same checks.

==========================================  ========================  ========================
Figure (routed, slow)                       S2b                       T4 (ECO left out)
==========================================  ========================  ========================
Slew over 1.0 ns (``electrical``)           42 pins, 1.409 ns         16 pins, 1.090 ns
Slew over 1.0 ns at typical                 2 pins, 1.144 ns          none
Flat spread of the core clock               0.625 ns                  0.445 ns
Flat latest arrival                         3.989 ns                  3.791 ns
Flat worst clock slew                       0.543 ns (access root)    0.364 ns (partition)
Flat setup WNS                              +0.220 ns                 +0.182 ns
Flat hold WNS (fast)                        +0.025 ns                 +0.025 ns
==========================================  ========================  ========================

Flat timing passes all 32 items on T4, with the registers at 3.346 to
3.791 ns and the latest in the result merge.

7 Not checked
=============

Only ``parasitics``, ``clocks`` and ``electrical`` of the sign-off were run
on T4, on a final database that ``make`` did not build, so its slack, DRC,
LVS and antenna checks were not run. The ECO's antenna stop is still open,
and so are the 16 slew misses. The partition was not rebuilt. The new steps
act only where the top's settings define ``channel_repeater_spacing`` and
``clock_gate_reach``, and ``partition_clock.tcl`` is sourced at the top only.
