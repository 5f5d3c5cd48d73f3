============================================
C3 and C4: the top's clock to the partitions
============================================

1 Runs
======

Both runs built the top's clock tree and repaired timing on the same placed
top (RTL of af38d2e, the partition's timing views from run R1), with
``NUM_CORES=6``. C3 used the tree builder alone, as the partition does. C4
used the partition branches of ``flow/scripts/partition_clock.tcl`` as
committed in 34af466. Neither was routed. Figures are from
``report_stage.tcl`` at the aged slow corner with placement parasitics.

2 Cause
=======

In C3 the tree builder reached each partition's ``clk`` pin through its own
tree from the middle of the sinks, with buffers every 100 um, and drove the
last millimetre to ``u_volume1`` from one ``sg13g2_buf_8``. The pins were
clocked at 2.34 to 2.43 ns, and the builder then delayed every register of
the top to match the partitions' registers, so that these arrived at up to
5.40 ns and the top's own at up to 5.77 ns. Both exceed the 5.1 ns insertion
limit before any spread is counted.

3 Fix
=====

The partition pins leave the clock net before the tree is built. The root
wire ends at the crossing of the channels beside ``u_volume0``,
``u_volume3`` and ``u_volume2``, and a branch of ``sg13g2_buf_16`` repeaters
every 300 um runs from there to each pin, along the channel first where the
pin lies beside it. The tree builder builds the registers' tree alone. Pads
of ``sg13g2_buf_2`` then bring every branch to the slowest, and the
registers' tree to one partition latency (its mean register arrival at the
slow corner, read from the partition's global-route report) after the
branches. A pad stands beside the loads it takes over, since one at the hub
drove the wire to the registers' tree at 0.82 ns of slew.

4 Results
=========

==================================  ===================  ===================
Figure                              C3                   C4
==================================  ===================  ===================
partition pins, slow                2.335 to 2.430 ns    1.889 to 1.925 ns
partition pins, fast                1.119 to 1.326 ns    not read
top registers, slow                 5.003 to 5.765 ns    4.524 to 5.286 ns
top registers' spread, slow         0.762 ns             0.762 ns
setup WNS after repair, slow        -2.783 ns            +0.336 ns
hold WNS after repair, fast         +0.064 ns            +0.068 ns
worst clock slew, any pin           0.792 ns             0.792 ns
==================================  ===================  ===================

C3's setup miss came from chain 19's port, which was then timed against
both clocks; the constraints now time it against ``reg_clk`` alone. The
branches took 1.9 ns where the first balancing, with pads at the hub, gave
1.75 ns. The top's registers still spread over 0.76 ns: the latest are the
distribution arbiter's registers for ``u_volume1``, about 1.4 mm east of the
rest, at up to 0.48 ns after the mean. With the partition's own registers at
2.61 to 2.98 ns after their pin, the spread over both levels is about 0.8 ns
against the 0.6 ns limit, and the latest top registers exceed 5.1 ns. The
0.792 ns slew is at the input of one leaf buffer of the builder's tree in
both runs.
