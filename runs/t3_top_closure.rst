========================================================
T3 to T8: match buffer, port wires and clocks of the top
========================================================

1 Runs
======

Each run rebuilt the top from synthesis (RTL of 815d5b0, which changed the
register bridge's port side) with ``NUM_CORES=6``, on the partition views of
S1. T3 to T7 stopped before or in the global route; T8 was routed with the
scripts of 9afd766. Figures are from ``report_stage.tcl`` at the aged slow
corner on global-route parasitics unless a line says otherwise.

2 Causes in S1
==============

The global placer put the match result buffer (``mr_data``, ``mr_valid``,
the spare word and their multiplexers) in the top region, more than a
millimetre up the match channel, so ``mr_ready`` climbed the channel and
then fanned out to 33 multiplexers within its 3.7 ns budget (-1.373 ns at
global route, -0.991 ns at sign-off). The port buffers of the register port
stood up to 400 um along the south strip from their pins, under
``u_volume3``, and the register channel was closed to every cell above its
port band, so the long port wires had too few repeaters (78 pins up to
1.325 ns). ``reg_clk`` drove 1.2 mm to its tree root from the port. The
partition branches were balanced on the default clock wire of 2.49 ohm/um,
which made the long branch to ``u_volume1`` look 0.39 ns slower than it
routed, so the other three were padded by that much too many.

3 Fixes
=======

The match buffer is fenced in the south strip, 400 um wide and centred on
the match channel (``flow/scripts/partition_fence.tcl``). Its members are
the registers and clock gate named in ``match_buffer_cells``, every gate in
the fan-out cone of ``mr_ready``, the port buffers of the ``mr_`` outputs,
and each gate whose loads all lie in the fence and whose inputs but one
already reach it. The fence is made after global placement, and the members
are moved to its nearest point. The legalizer keeps them there. Every port
buffer is moved just inside its pin at the same step.

The register channel keeps a lane of 14.4 um in its middle under a soft
blockage, so that the repairs and the clock trunk can place buffers there,
and the rest of the channel stays closed. The chains of ``u_volume3`` and
``u_volume1`` (4 to 7 and 12 to 15) and the ``reg_clk`` chain 19 start and
end just east of the register port, so their 18 wires climb the register
channel instead of the match channel.

``reg_clk`` gets a ``sg13g2_buf_16`` at its pin and repeaters up the lane and
along the middle channel to the middle of its sinks, where the tree builder
puts its root. The partition branches are balanced with the wire of the trunk
layers (``set_wire_rc -clock -layers {Metal4 Metal5}``), the root wire and
branch repeaters stand 600 um apart instead of 300, and a clock leaf wider
than 250 um is split behind buffers of its own.

4 Trials
========

The following runs led to T8.

=====  ==========================================  ===========================================
Run    Change                                      Result
=====  ==========================================  ===========================================
T3     fence as a region before global placement   GPL-0304: the placer counted the notch and
                                                   channel blockages (3.45 mm2) into the
                                                   fence's fixed area and diverged
T4     fence made after global placement           balance never settled: a pad added 0.1 ns
                                                   on the trunk wire against a tolerance of
                                                   0.04 ns, so the branches overtook each
                                                   other in turn; stopped at round 32
T5     pad tolerance 0.06 ns                       balanced in 10 rounds; global route
                                                   overflowed, 47 nets crossed the partitions
                                                   beside the match channel (two wires a bit
                                                   of the match buffer, the test chains);
                                                   GRT-0183 on a clock leaf in the channel
T6     fan-in gates join the fence, east chains    overflow only from 6 register port wires
       beside the register port                    over ``u_volume3``; GRT-0183 again on the
                                                   match buffer's clock leaf after repair
T7     port buffers at their pins                  GRT-0183 on the same leaf in the first
                                                   route, with Metal2 and Metal3 at 0.25
T8     adjustments 0.1 on Metal2 and Metal3, 0.05  no overflow without extra iterations,
       on Metal4 and Metal5                        routed in detail
=====  ==========================================  ===========================================

The leaf in T5 to T7 is the tree builder's: it hung the match buffer's clock
gate and a queue's delay buffer, 1.1 mm apart, on one buffer in the channel,
and its trunk rule found no path through the channel.

5 Interface placement
=====================

An input has the period less its external delay and the 0.26 ns
uncertainty from the port to its first register, counted from the mean
register arrival, and an output the same from its last register. The table
gives that budget and the slack of the worst path of each interface in T8.

=========  ===============  ==========  =========================================
Interface  Budget (ns)      Slack (ns)  Registers
=========  ===============  ==========  =========================================
pt\_ in    8.695-3.9-0.26   +1.797      capture and skid words of the point
                                        router, west end of the north strip
pt\_ out   4.535            +2.469      ``pt_ready``
fl\_ in    8.695-3.5-0.26   +2.305      capture words of the flash router, at
                                        the notch's west inner edge
fl\_ out   4.935            +3.962      ``fl_ready``
mr\_ in    8.695-4.7-0.26   +0.105      match buffer, in the south strip fence
mr\_ out   3.735            +2.534      ``mr_data``, ``mr_valid``
reg\_ in   40-16-0.26       +21.543     held words of the bridge, middle channel
reg\_ out  23.74            +21.875     ``reg_rdata``, ``reg_ack``
=========  ===============  ==========  =========================================

``mr_ready`` keeps only its cone inside the fence: an inverter, the load
gate ``a21oi_2`` for 7 loads, two buffered fan-out stages and the final
``nand2`` pair, 1.9 ns at the slow corner, and a 0.7 ns hold delay that the
hold repair put on the port wire for the short ``mr_valid`` and
``spare_valid`` paths. The point router's capture and skid registers sit
1.8 to 1.9 mm east of their ports, where the budget still leaves 1.8 ns,
and the flash router's within 0.3 mm of theirs. The register
port could sit anywhere on the die for timing, and its placement is set by
slew alone.

6 Results
=========

The figures of S1 are from its global-route report and sign-off.

=====================================  ====================  ====================
Figure                                 S1                    T8
=====================================  ====================  ====================
setup WNS, slow, global route          -1.373 ns             +0.016 ns
hold WNS, fast, global route           +0.102 ns             +0.100 ns
partition pins, slow                   1.514 to 1.899 ns     1.011 to 1.133 ns
partition pins, fast                   0.646 to 0.768 ns     0.439 to 0.510 ns
top registers, slow                    4.386 to 4.729 ns     3.778 to 4.222 ns
top registers, fast                    1.739 to 1.900 ns     1.500 to 1.691 ns
worst clock slew, any pin, slow        0.913 ns              0.544 ns
  at                                   clkbuf_0_reg_clk/A    delaybuf_33_clk/A
register clock pin slew, slow          0.113 ns              0.161 ns
global route overflow                  0                     0
=====================================  ====================  ====================

7 Sign-off of T8
================

``signoff run signoff/nishio_fm.toml`` on the routed T8, with the partition's
S1 report beside it, ended ``SIGNOFF FAIL`` with 26 checks passed. ``drc``
(1,166 s) and ``lvs`` passed. ``record`` failed because ``runs/signoff.csv``
still holds the figures of S1, and ``levels`` is open on the partition's S1
report::

    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row nishio_fm:clocks: remove the row
    OPEN  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C_eol: 37 pins over; worst place6643/A 1.235 ns (at most 1)
    OPEN  slack        36 of 39 items passed
            fail setup/func/slow_1p08V_125C_eol: -0.009459 ns (at least 0),
              mr_ready to u_result_merge/mr_data[2]$_DFFE_PN0P_/D; 3 of 4877 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.02458 ns (at least 0),
              scan_in[4] to u_volume1/scan_in[0]; 2 of 4789 endpoints miss

=====================================  ====================  ====================
Figure (sign-off)                      S1                    T8
=====================================  ====================  ====================
setup WNS, slow, func                  -0.991 ns (2)         -0.009 ns (3)
hold WNS, fast                         +0.028 ns             -0.025 ns (2)
slew over 1.0 ns, slow                 78 pins, 1.325 ns     37 pins, 1.235 ns
register clock pin slew, typical       175 ps (3 pins)       passes 150 ps
routing markers                        0                     0
=====================================  ====================  ====================

The ``clocks`` check now passes every item, and fails only on its pending
row. The slew misses left are on the partitions' result and scan buses
(``u_volume0/result_data[14]``, ``u_volume1/scan_out[3]``) and on the queue
words they load, where the global route's repair ran with no slew margin,
and extraction read up to 24% more. The two hold misses are on chain 4,
whose port now stands beside the register port: at the fast corner the data
reaches ``u_volume1/scan_in[0]`` 0.15 ns after the mean register arrival
through two buffers, and the global route's hold repair, with its 0.1 ns
margin, had taken the path as met. Why extraction reads it worse was not
found.

``make flat-timing``'s script on both levels' sign-off folders (the
partition's from S1) gives the following, from
``build/flat_timing/nishio_fm/flat_timing.rpt``::

    skew/clk/func/slow_1p08V_125C_eol    PASS  20738 flip-flops at 3.588 to 4.145 ns, mean 3.818,
      spread 0.557 ns (limit 0.6), insertion 4.391 ns (limit 5.1)
    clock_slew/func/slow_1p08V_125C_eol  FAIL  37012 clock tree pins, worst 0.514 ns
      at clkbuf_0_u_register_bridge/access_clk/A, 2 over 0.5 ns
    hold/func/fast_1p32V_m40C            FAIL  WNS -0.018 ns, 2 failing endpoints,
      worst scan_in[4] to u_volume1/u_result_mux/result_data[7]$_DFF_PN0_/SCD

=====================================  ====================  ====================
Item (flat, slow unless named)         S1                    T8
=====================================  ====================  ====================
setup, func                            -1.004 ns             +0.043 ns
hold, fast                             +0.021 ns             -0.018 ns
core clock spread, slow                0.794 ns              0.557 ns
core clock insertion (late), slow      5.206 ns              4.391 ns
spread at typical / fast               0.431 / 0.327 ns      0.344 / 0.280 ns
insertion at typical / fast            not read              2.627 / 1.816 ns
reg_clk spread / insertion, slow       not read              0.029 / 1.585 ns
clock transition, any tree pin, slow   0.768 ns              0.514 ns
=====================================  ====================  ====================

8 Open
======

At global route the worst clock slew (0.544 ns) is on the pad chain of the
top's registers: the last ``sg13g2_buf_2`` pad (``register_clock_pad_9``)
drives two buffers of the tree over 0.16 pF, so the pad that takes over the
registers' part of the hub needs a stronger cell. Extracted, the worst is
0.514 ns at the root of the bridge's gated ``access_clk``. The slew misses on
the partitions' result and scan buses need the global route's repair to keep
a margin, which was not tried now that the port buffers stand at their pins.
The hold miss on chain 4 needs a delay on that port wire. The ``mr_ready``
paths miss by 9 ps at sign-off (+0.043 ns flat). The partition buses and long
port nets were not moved to Metal4 and Metal5, and the clock trunk audit was
not run.
