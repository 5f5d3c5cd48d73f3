=============================================
C1 and G1: partition clock tree, global route
=============================================

1 Runs
======

The partition's clock tree was built four times before run C1. The table
gives each attempt at the aged slow corner with placement parasitics, from
``build/volume_matcher/reports/4_1_cts.rpt``.

=======  ==========================================  ===============  ===========  ========  ==========
Attempt  Change                                      Setup WNS / TNS  Hold (fast)  Spread    Clock slew
=======  ==========================================  ===============  ===========  ========  ==========
1        stock tree from the pin cluster             +0.04 / 0        about 0      0.42 ns   0.89 ns
2        repair of every clock wire                  -0.244 / -4.19   -0.011       0.89 ns   0.160 ns
3        buffer at the pin, repeaters on the root    -0.120 / -0.371  +0.017       0.68 ns   0.186 ns
C1       SRAM delay chains removed                   +0.064 / 0       +0.017       0.689 ns  0.186 ns
=======  ==========================================  ===============  ===========  ========  ==========

In attempt 1 the root buffer stood at the middle of the core, 1,210 um from
the ``clk`` pin, and the port drove that wire alone (0.89 ns at
``clkbuf_0_clk/A``). Repairing every clock wire in attempt 2 also split wires
inside the tree and doubled the spread. Attempt 3 puts a buffer just inside
the pin and repeaters on the root wire only. Its worst path had seven delay
buffers (0.77 ns) in front of the flash and score store's ``B_CLK``, so the
SRAM was clocked 0.9 ns after its capture flip-flop. Run C1 removes those
chains, which schedules the SRAM clock pins 0.42 to 0.56 ns before the mean
flip-flop arrival at the slow corner (0.17 to 0.23 ns at the fast corner).

2 Result
========

After C1 the insertion delay at the slow corner is 2.24 to 2.93 ns, the worst
register clock-pin slew 0.140 ns, and 643 hold buffers were added. Global
route (G1) has no overflow, and antenna repair cleared 37 violations.

=====================================  ===============  ===============
Figure                                 C1               G1
=====================================  ===============  ===============
setup WNS, slow                        +0.064 ns        +0.081 ns
hold WNS, fast                         +0.017 ns        +0.041 ns
flip-flop arrival spread, slow         0.689 ns         0.717 ns
worst clock slew                       0.186 ns         0.158 ns
overflow                                                0
=====================================  ===============  ===============

3 Open
======

The arrival spread is over the 0.6 ns skew limit. The first report of G1
read its timing from the global-route guide file, whose rebuilt routes lose
most of their wire (0.004 pF in place of 0.085 pF on the net into
``u_west/A_DIN[8]``), and gave -0.114 ns of hold and +0.222 ns of setup. Read
from the routes kept in the database, G1 gives +0.041 ns and +0.081 ns, the
same as the routing session; the table above holds those figures. Run C2
follows up the spread.
