=====================================================
S7: release run of the spread fence, and its fixes
=====================================================

1 Run
=====

S7 is ``make signoff NUM_CORES=8`` in a fresh clone of 045a4af with an empty
build folder, started at 12:17 UTC, followed by ``make handoff``. It carries
everything of S6 (8e5d43f), the match buffer spread evenly over a 600 um
fence (9e794a2, run X9), and the buffer's clock gate placed at the middle of
the registers it gates (045a4af). Spread with the rest, that drive-1 gate had
stood 270 um east of its tree's root and given X9's worst clock slew at global
route, 0.411 ns against 0.5 ns; S7's global placement moved it from 2,096 um
to 1,860 um.

A first start of the same run from 0c227a1 was stopped after two minutes,
in the partition's global placement, to take that change in.

2 Partition
===========

The partition was built to GDS in 815 s of stages (route 548 s, one antenna
round with 8 nets). Its ECO stage found nothing to repair. Its sign-off gave
the figures of run V6, since its stages are the same:

.. code-block:: text

   SIGNOFF PASS volume_matcher: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

Setup +0.265 ns at the slow corner, hold +0.083 ns at the fast corner, cell
area 564,879 um2 and 26.7 mW (``runs/signoff.csv`` of S7).

3 Top route
===========

The top's detailed route converged for the first time since release 1.0. Its
first route reached no markers in 22 iterations, and its antenna repair took
three rounds (49, 6 and 1 nets), each routed to no markers.

.. code-block:: text

   Number of violations by iteration (DRT-0199), top, S7:
   12124 4556 4026 223 166 161 154 125 115 115 37 28 22 20 20 20 2 2 2 2 2 0
   antenna round 1: 2258 458 391 135 71 64 64 9 8 8 8 2 2 0
   antenna round 2: 161 19 14 8 8 0
   antenna round 3: 24 13 7 5 5 0

The route stage took 2,706 s. Run X9 (9e794a2 at ``NUM_CORES=6``, S6's
partition views), routed to the end after S6, gave the same picture: no
markers in 19 iterations and three antenna rounds (38, 6 and 1 nets), in
49 minutes.

4 Slew of the routed top
========================

The ECO stage's extraction of the routed top found nine pins over the limit,
all on one net:

.. code-block:: text

   routed database: 9 slew and 0 capacitance violations at the slow corner
   place8926/A                             1.000    1.058   -0.058 (VIOLATED)
   place8778/A                             1.000    1.058   -0.058 (VIOLATED)
   gen_dist[3].u_dist_arbiter/dist_valid$_DFF_PN0_/SCE    1.000    1.057   -0.057 (VIOLATED)
   gen_dist[3].u_dist_arbiter/dist_data[22]$_DFF_PN0_/SCE    1.000    1.057   -0.057 (VIOLATED)
   place9019/A                             1.000    1.057   -0.057 (VIOLATED)
   place8766/A                             1.000    1.055   -0.055 (VIOLATED)
   place8752/A                             1.000    1.054   -0.054 (VIOLATED)
   channel_repeater_280/A                  1.000    1.052   -0.052 (VIOLATED)
   fanout9549/X                            1.000    1.052   -0.052 (VIOLATED)

The net, ``net9548``, is a branch of the scan enable: ``fanout9549``, an
``sg13g2_buf_1`` at (1,804, 1,179) um, drives five buffers, a channel
repeater and two scan enables of ``gen_dist[3].u_dist_arbiter`` over a box of
260 x 310 um at the middle channel crossing, with 930 um of guides on Metal2
and Metal3. The ECO repaired it, routed every signal net again and found
nine other pins over the limit, up to 1.124 ns, on another fanout buffer's
net that had taken three antenna diodes, so it set the repair aside:

.. code-block:: text

   [WARNING FLW-0188] ECO rejected (0 markers, 0 antennas, 0 trunk antennas,
     9 violations against 9 before, worst slew slack -0.124 ns against
     -0.058 ns), so the routed database goes on unchanged

5 Cause
=======

The global route stage was replayed on S7's clock tree database at
``NUM_CORES=8``, with the slew view read back after each step. The buffer
``fanout9549`` is made by the global route's own ``repair_design``, by its
fanout repair on the scan enable, and that same call leaves the new net at
1.19 ns on the slew view, against the 0.74 ns that the 26% margin asks:

.. code-block:: text

   [INFO RSZ-0034] Found 110 slew violations.
   [INFO RSZ-0035] Found 4 fanout violations.
   [INFO RSZ-0038] Inserted 74 buffers in 71 nets.
   PROBE after_repair_design fanout9549 sg13g2_buf_1 slew 1.192175
   PROBE after_repair_design slew violations 18 worst slack -0.787653386592865

The repair reports no net left, because it counts the nets it found at its
start. Timing repair later resized the other new net (1.79 ns, the test mode
branch) for setup, and nothing touched ``net9548`` again. The estimate was
right about this net, 1.21 ns at the end of the stage against 1.058 ns
extracted; the miss came from the repair, not from the wire RC.

6 Fix
=====

The slew repairs of the global route and of the ECO now run
``repair_design`` twice, and a third time if any pin is still over the limit
on the slew view (71d88f5, ``repair_slews`` in ``flow/scripts/wire_rc.tcl``).
Replayed on the same database:

.. code-block:: text

   global route: repair pass 1 leaves 18 pins over the slew limit on the slew view
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   global route: repair pass 2 leaves 0 pins over the slew limit on the slew view
   PROBE after_repair_design fanout9549 sg13g2_buf_2 slew 0.166330
   PROBE after_antennas slew violations 0 worst slack 0.2603052258491516

===========================================  ================  ================
Figure at the end of the top's global route  S7 (045a4af)      replay of 71d88f5
===========================================  ================  ================
pins over 1.0 ns on the slew view            9                 0
worst slew on the slew view                  1.211 ns          0.740 ns
``fanout9549``                               buf_1, 1.209 ns   buf_2, 0.169 ns
worst setup, hold (timing view)              -0.01, +0.09 ns   -0.01, +0.09 ns
===========================================  ================  ================

7 Sign-off of S7's top
=======================

``make signoff`` went on with the routed database, since the ECO was set
aside, and ran every check. The top's sign-off failed:

.. code-block:: text

   SIGNOFF FAIL nishio_fm (not signed off): 27 passed; failed: slack, clocks;
     open: electrical; not applicable: frozen, rebuilt, faults, record
   OPEN  electrical   fail slew/func/slow_1p08V_125C_eol: 9 pins over; worst
     place8926/A 1.058 ns (at most 1)
   FAIL  slack        fail setup/func/slow_1p08V_125C_eol: -0.081193 ns (at
     least 0), mr_ready to u_result_merge/mr_data[16]$_DFFE_PN0P_/D; 1 of
     4877 endpoints miss
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 209.91 ps (at most 150),
     u_result_merge/mr_data[16]$_DFFE_PN0P_/CLK; 1 of 2325 pins over

Flat timing over both levels failed on the core clock's spread at the slow
corner, 0.787 ns against 0.6 ns (flip-flops at 3.171 to 3.958 ns, the
earliest in ``u_volume3``, the latest ``u_register_bridge/read_data[12]``);
its other 30 items passed, the worst clock transition 0.294 ns against
0.5 ns. The floorplan check with the scan link limit, the scan shift, the
reset check, TopMetal2 spacing, the trunk audit and flat timing's bad cases
passed. The whole ``make signoff`` took 2 h 15 min.

The correlation of the top's global route with its extraction was read on
S7 for the first time (``make rc-correlation``, timing view, and the same
script by hand with the slew view), on the 50 nets of worst extracted slew:

==============  ==========  ==========  ==========
View            mean        median      worst
==============  ==========  ==========  ==========
timing view     1.325       1.305       1.737
slew view       1.094       1.091       1.365
==============  ==========  ==========  ==========

Apart from ``net9548`` the worst extracted slew is 0.854 ns (``net2140``),
under the 0.9 ns aim.

8 Causes of the other misses
============================

*Setup.* The path from the ``mr_ready`` port to ``mr_data[16]`` read
+0.120 ns on the global route and -0.081 ns at sign-off. Its data took
0.29 ns longer there: ``u_result_merge/_1165_`` (``o21ai_1``) drove 21.7 fF
against the estimate's 14 fF (0.510 against 0.349 ns), and two buffers of
the cone gained 0.09 and 0.07 ns. These nets run in the packed south strip
and extract at up to 1.5 times the timing view's mean capacitance, and the
global route's setup repair kept no margin.

*Clock slew.* ``mr_data[16]`` stands at the fence's west end, (1,525, 23) um.
The tree builder hung it, with three leaf buffers beside it, straight on
the branch ``clknet_4_0_0_net9252_regs``, whose buffer the legalizer had
put in the match channel at (1,805, 775) um, since the spot that the tree
asked for lies under a partition. About 1,000 um of branch then reached the
register, and because the net also reached a register pin it counted as a
leaf, with no trunk rule, on the signal layers.

*Spread.* The balance of the top's registers against the partition pins
estimates the registers' tree on placement. It left the top's registers at a
mean of 3.421 ns against its target of 3.418 ns, and the global route put
them at 3.775 ns, while the partition pins moved only from 0.96-0.99 to
1.03-1.11 ns: the registers' tree came out 0.28 ns later than the balance
saw.

The stage report of the global route gives 0.087 ns as the worst slew at the
register clock pins of S7's top, where ``mr_data[16]/CLK`` reads 0.243 ns on
the same estimate when it is asked for that pin, so that report line misses
such pins; it was not corrected.

9 Fixes after S7
================

Commit 7a39ec1 adds three changes to the two-pass slew repair (71d88f5):

- a register that the tree builder hangs on a branch net gets a leaf buffer
  of its own beside it (``cts_branch_leaf_buffer``), so every branch is a
  trunk;
- the balance targets the top's registers 0.28 ns earlier
  (``clock_register_offset``), the shift that S7 showed;
- the global route's setup repair keeps 0.25 ns in hand
  (``grt_setup_margin``), above the 0.20 ns that the ``mr_ready`` path lost.

They were replayed from S7's placement through the clock tree and the global
route at ``NUM_CORES=6``; S7's own column is its global route database,
reported after the run by the flow's stage report and read pin by pin:

================================================  ==================  ==================
Figure at the end of the top's global route       S7 (045a4af)        replay of 7a39ec1
================================================  ==================  ==================
branch nets with registers given leaf buffers     none                9
setup, hold (fast)                                -0.012, +0.094 ns   +0.281, +0.096 ns
top registers' latency at slow                    3.566 to 4.136,     3.386 to 3.859,
                                                  mean 3.775 ns       mean 3.496 ns
partition pins' arrival at slow                   1.034 to 1.110 ns   1.036 to 1.114 ns
clock slew at ``mr_data[16]``, slow               0.243 ns            0.038 ns
clock arrival at ``read_data[12]``, slow          4.374 ns            4.082 ns
worst clock slew at any clock pin, slow           0.327 ns            0.327 ns
pins over the slew limit on the slew view         9                   0
================================================  ==================  ==================

10 Run S8
=========

S8 is ``make signoff NUM_CORES=8`` in a fresh clone of 71d88f5, the
two-pass repair alone, started at 14:08 UTC; it took 1 h 32 min. The
partition signed off (``SIGNOFF PASS``, the figures of S7). The top's
detailed route reached no markers after two antenna rounds (47 and 5 nets),
and the ECO stage found no pin over the slew limit on the extraction of the
routed top (worst slew slack +0.108 ns), so it left the database as it was.
Sign-off read the same:

.. code-block:: text

   slew/func/slow_1p08V_125C_eol pass 0 pins over; worst place8057/A 0.8924 ns (at most 1)
   slew/func/typ_1p20V_25C pass 0 pins over; worst u_volume1/dist_data[3] 0.5941 ns (at most 1)
   pending/* fail nothing fails under the pending row nishio_fm:electrical: remove the row

The top's slew closed at the slow corner with every pin at or below 0.9 ns.
Its other misses were S7's, from the same placement and tree:

.. code-block:: text

   SIGNOFF FAIL nishio_fm (not signed off): 27 passed; failed: slack, clocks, electrical
   fail setup/func/slow_1p08V_125C_eol: -0.10035 ns (at least 0), mr_ready to
     u_result_merge/mr_data[16]$_DFFE_PN0P_/D; 1 of 4877 endpoints miss
   fail slew/func/typ_1p20V_25C: 196.19 ps (at most 150),
     u_result_merge/mr_data[16]$_DFFE_PN0P_/CLK; 1 of 2325 pins over

Flat timing read a core clock spread of 0.789 ns at the slow corner (3.164
to 3.953 ns). The pending list was emptied after S8 (5ce8822), since
sign-off fails a row under which nothing fails.

Run S9 (7a39ec1, started 14:44 UTC) carries all the fixes above, with the
pending row of release 1.0 still in place; run S10 (5ce8822, started
15:43 UTC) differs from it only in the emptied pending list
(``runs/s10_release.rst``).
