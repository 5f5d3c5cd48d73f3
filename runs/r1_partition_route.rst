======================================
R1 and R2: the partition routed to GDS
======================================

1 Runs
======

Both runs took the partition from floorplan to GDS with ``NUM_CORES=8`` and
then ran ``signoff run signoff/volume_matcher.toml`` in full. They used the
RTL of af38d2e. R2 used the flow scripts of 34af466, whose top-level
additions (partition clock branches and edge diodes) do not act at the
partition. R1 used the same scripts before the fixes in section 3, and with
the root wire drawn straight from the pin to the middle of the sinks.

2 Findings of R1
================

The detailed route ended with no marker after three optimization
iterations and one antenna round that found nothing, in about 18 minutes.
Sign-off then failed on these items, each of which the flow had passed:

- ``electrical``: slew up to 0.721 ns at ``u_visibility_table/u_east``
  ``A_ADDR[2]`` and 0.638 ns at two ``A_DIN`` pins, against the SRAM's
  0.5952 ns limit, and 1.034 ns at one chain input.
- ``electrical``: fanout 16 on the first buffer behind two clock gates
  (``partial_clk`` of lane 0 and ``sum_clk`` of the score writer), against
  Liberty's 8.
- ``electrical``: ``scan_out[3:0]`` driven straight from the last flip-flop
  of each chain, without a port buffer, because the RTL's tie had none.
- ``slack``: hold at the fast corner -0.052 ns, at typical -0.014 ns, on
  ``write_data[17]`` into ``A_DIN[17]`` of the east visibility SRAM.
- ``gatesim``: the registers run read DRIFT_SCALE as 0x589c after reset in
  two of five start states, and ``rtl``: ``write_address[8]`` of the flash
  score store differed from the RTL. Both are RTL faults, fixed in 6cf12f1.

3 Fixes
=======

The global route's ``repair_design`` now keeps 25% of slew and 10% of
capacitance in hand, since the extracted wire at the SRAM inputs was up to
21% slower than the estimate. The tree stage splits every clock net over
fanout 8 into groups behind a buffer each, so that each load gains the same
stage. Stitching gives every scan port a buffer of its own. The hold margin
of the tree and global route stages rose from 0.05 to 0.10 ns. The root
wire's repeaters now follow the wire away from the pin's edge first.

4 Results
=========

The figures are sign-off's, from extracted parasitics, at the corner named.

==================================  ===============  ====================
Figure                              R1               R2
==================================  ===============  ====================
setup slack, slow, func             not read         +0.295 ns
hold slack, worst corner            -0.052 ns        +0.045 ns (slow)
slew misses                         7 pins           0
fanout misses                       2 clock nets     0
clock skew, slow                    not read         0.357 ns
clock latency (mean), slow          not read         2.806 ns
routing markers, DRC markers        0, not read      0, 0
LVS, antennas                       not read         clean
static IR drop                      not read         0.023% (0.28 mV)
power, workload                     not read         23.61 mW
placed cells                        not read         35,343
==================================  ===============  ====================

R2 passed every check but ``rtl``, which compared its netlist with the RTL
of 6cf12f1 after that commit's change, and ``record``, since it was run
without ``--record``. DRC took 1,564 s of the run. The clock trunk audit
found 256 of 594 trunk nets with runs on Metal2 or Metal3 longer than one
row (the longest 39.8 um), where the detailed router leaves the global
route's guides.

Lines from R2's log::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed   (only the stale pending row)
    figures: setup_slack_ns=0.29513 hold_slack_ns=0.044819 power_mw=23.61
