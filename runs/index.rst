==================
Nishio-FM run log
==================

1 Runs
======

Runs up to G2 were made with ``NUM_CORES=4`` and later ones with 6 or 8,
from the RTL and scripts of the commit given here or in their record: P0,
P1, T0 and T1 from the RTL of d179a4f with the flow scripts later committed
in 5b184be; P2 and T2 from 4cad410 (the top was not placed again after
58f0475, which moved its queues into one module without changing their
logic); C1 and G1 from 289c84f; C2 and G2 from a302cd3. Timing is at the
aged slow corner with the functional constraints, ideal clocks and placement
parasitics unless the record says otherwise; for runs that reach sign-off it
is sign-off's, with extracted parasitics, and hold is the worst corner's.
Overflow is the global placer's for placement runs and the global route's
for routed ones. DRC is not run before routing, and area is the standard
cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P0
     - volume_matcher, 4 lanes
     - detailed placement
     - -0.164
     - -0.330
     - not run
     - not read
     - not run
     - not read
     - ``p1_first_placement.rst``
   * - P1
     - volume_matcher, 4 lanes
     - detailed placement
     - +0.212
     - 0
     - not run
     - 0.099
     - not run
     - 640,349
     - ``p1_first_placement.rst``
   * - T0
     - nishio_fm
     - detailed placement
     - -6.312
     - -251
     - not run
     - not read
     - not run
     - not read
     - ``t1_partition_model.rst``
   * - T1
     - nishio_fm, partition at 4 lanes
     - detailed placement
     - +0.813
     - 0
     - not run
     - 0.0997
     - not run
     - not read
     - ``t1_partition_model.rst``
   * - P2
     - volume_matcher, 2 lanes
     - detailed placement
     - +0.518
     - 0
     - not run
     - not read
     - not run
     - 531,826
     - ``p2_lane_count.rst``
   * - T2
     - nishio_fm, partition at 2 lanes
     - detailed placement
     - +0.529
     - 0
     - not run
     - not read
     - not run
     - 235,433
     - ``p2_lane_count.rst``
   * - C1
     - volume_matcher, 2 lanes
     - clock tree, repair, detailed placement
     - +0.064
     - 0
     - +0.017 (fast)
     - not applicable
     - not run
     - not read
     - ``c1_clock_tree.rst``
   * - G1
     - volume_matcher, 2 lanes
     - global route, repair, antennas
     - +0.081
     - 0
     - +0.041 (fast)
     - 0
     - not run
     - not read
     - ``c1_clock_tree.rst``
   * - C2
     - volume_matcher, 2 lanes
     - clock tree, repair, detailed placement
     - +0.376
     - 0
     - -0.143 (fast)
     - not applicable
     - not run
     - not read
     - ``c2_root_wire.rst``
   * - G2
     - volume_matcher, 2 lanes
     - global route, repair, antennas
     - +0.142
     - 0
     - -0.132 (fast)
     - 0
     - not run
     - not read
     - ``c2_root_wire.rst``
   * - R1
     - volume_matcher
     - GDS, sign-off
     - not read
     - not read
     - -0.052 (fast)
     - 0
     - not read
     - not read
     - ``r1_partition_route.rst``
   * - R2
     - volume_matcher
     - GDS, sign-off
     - +0.295
     - 0
     - +0.045 (slow)
     - 0
     - 0
     - 586,657
     - ``r1_partition_route.rst``
   * - C3
     - nishio_fm
     - clock tree, repair
     - -2.783
     - not read
     - +0.064 (fast)
     - not applicable
     - not run
     - not read
     - ``c3_top_clock.rst``
   * - C4
     - nishio_fm
     - clock tree, repair
     - +0.336
     - 0
     - +0.068 (fast)
     - not applicable
     - not run
     - not read
     - ``c3_top_clock.rst``
   * - S1
     - volume_matcher
     - GDS, sign-off
     - +0.188
     - 0
     - +0.021 (fast)
     - 0
     - 0
     - 593,055
     - ``s1_release.rst``
   * - S1
     - nishio_fm
     - GDS, sign-off
     - -0.991
     - -1.158
     - +0.028 (fast)
     - 0
     - 0
     - 272,624
     - ``s1_release.rst``
   * - C5 to C8, R3, R4
     - volume_matcher
     - global route (C8); routed, sign-off timing only (R4)
     - +0.218 (C8), +0.325 (R4)
     - 0
     - +0.084 (C8), +0.026 (R4, fast)
     - 0
     - 0 markers, DRC not run
     - not read
     - ``c5_clock_padding.rst``
   * - E1
     - volume_matcher
     - GDS, sign-off
     - +0.152
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 574,096
     - ``e1_partition_repair.rst``
   * - T3 to T7
     - nishio_fm
     - global placement to global route, failed
     - not read
     - not read
     - not read
     - up to 47 nets over partitions
     - not run
     - not read
     - ``t3_top_closure.rst``
   * - T8
     - nishio_fm
     - GDS, sign-off
     - -0.009
     - -0.011
     - -0.025 (fast)
     - 0
     - 0
     - not read
     - ``t3_top_closure.rst``
   * - S2
     - volume_matcher
     - GDS, sign-off (PASS)
     - +0.315
     - 0
     - +0.025 (fast)
     - 0
     - 0
     - 565,755
     - ``s2_release.rst``
   * - S2
     - nishio_fm
     - GDS, sign-off
     - -1.648
     - not read
     - +0.057 (fast)
     - 0
     - 12,712
     - 264,668
     - ``s2_release.rst``
   * - S2b
     - nishio_fm
     - GDS, sign-off
     - +0.106
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 264,360
     - ``s2_release.rst``
   * - T4
     - nishio_fm
     - detailed route; sign-off parasitics, clocks and electrical only
     - +0.053 (global route)
     - not read
     - +0.101 (fast, global route)
     - 0
     - 0
     - not read
     - ``t4_top_slew.rst``
   * - R5
     - volume_matcher
     - GDS; sign-off timing, electrical, routing and antenna only
     - +0.322
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - not read
     - ``r5_trunk_route.rst``
   * - R5
     - nishio_fm
     - GDS; sign-off timing, electrical, routing and antenna only
     - +0.181
     - 0
     - +0.061 (fast)
     - 0
     - 0
     - not read
     - ``r5_trunk_route.rst``
   * - A1
     - both
     - clock trunk audit with spacing on the S2 and S2b databases
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - ``a1_trunk_spacing.rst``
   * - H4
     - both
     - hand-off views from the S2 and S2b databases
     - +0.315, +0.106
     - 0
     - +0.025, +0.057 (fast)
     - not read
     - not run
     - not read
     - ``h4_handoff.rst``
   * - S3
     - nishio_fm
     - detailed route, failed (one antenna violation after five rounds)
     - +0.07 (global route)
     - not read
     - +0.10 (global route)
     - 0
     - not run
     - not read
     - ``s5_release.rst``
   * - S4
     - both
     - GDS, then the Makefile stopped; sign-off run afterwards on its build
     - +0.322, +0.309
     - 0
     - +0.028, +0.063 (fast)
     - 0
     - 0
     - 565,761; 271,539
     - ``s5_release.rst``
   * - S5
     - volume_matcher
     - GDS, sign-off (PASS), release 1.0
     - +0.322
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - 565,761
     - ``s5_release.rst``
   * - S5
     - nishio_fm
     - GDS, sign-off (OPEN, electrical), release 1.0
     - +0.309
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 271,539
     - ``s5_release.rst``
   * - V6
     - volume_matcher
     - GDS, sign-off (PASS), kit wire RC and the top's output loads
     - +0.265
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 564,880
     - ``w1_wire_rc.rst``, ``w2_partition_loads.rst``
   * - T6
     - nishio_fm
     - global route, on V6's views, keepouts, buf_4 pads, no repeater diodes
     - +0.023 (global route)
     - 0
     - +0.097 (fast, global route)
     - 0
     - not run
     - not read
     - ``w5_repeater_antennas.rst``
   * - E6
     - nishio_fm
     - ECO stage of 979330e on S5's routed top
     - not read
     - not read
     - not read
     - 0
     - 0 markers
     - not read
     - ``w4_eco_placement.rst``
   * - S6
     - volume_matcher
     - GDS and timing views; same stages as V6, not signed off in S6
     - +0.280 (global route)
     - 0
     - +0.100 (fast, global route)
     - 0
     - not run
     - not read
     - ``s6_release.rst``
   * - S6
     - nishio_fm
     - detailed route, stopped after 43 iterations with 19 markers
     - +0.023 (global route)
     - 0
     - +0.097 (fast, global route)
     - 0
     - 19 markers
     - not read
     - ``s6_release.rst``
   * - D6, X8
     - nishio_fm
     - detailed route to its 10th and 4th iteration (S6's global route; S6
       without the keepout at the match channel's mouth)
     - not read
     - not read
     - not read
     - 0
     - 483 and 982 markers
     - not read
     - ``s6_release.rst``
   * - X9
     - nishio_fm
     - detailed route, match buffer spread over a 600 um fence (9e794a2):
       130 markers at its 4th iteration, then routed to the end at
       ``NUM_CORES=6`` (no markers, three antenna rounds)
     - +0.035 (global route)
     - 0
     - +0.100 (fast, global route)
     - 0
     - 0 markers
     - not read
     - ``s6_release.rst``, ``s7_release.rst``
   * - S7
     - volume_matcher
     - GDS, sign-off (PASS); same stages as V6
     - +0.265
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 564,879
     - ``s7_release.rst``
   * - S7
     - nishio_fm
     - GDS, sign-off (FAIL on slack and clocks, OPEN on electrical), flat
       timing (FAIL on the clock spread); ECO set aside
     - -0.081
     - -0.081
     - +0.089 (fast)
     - 0
     - 0
     - 269,985
     - ``s7_release.rst``
   * - Q7
     - nishio_fm
     - global route of 71d88f5 (two repair passes) on S7's clock tree
       database, ``NUM_CORES=8``
     - -0.01 (global route)
     - not read
     - +0.09 (fast, global route)
     - 0
     - not run
     - not read
     - ``s7_release.rst``
   * - Q8
     - nishio_fm
     - clock tree and global route of 7a39ec1 on S7's placement,
       ``NUM_CORES=6``
     - +0.281 (global route)
     - 0
     - +0.096 (fast, global route)
     - 0
     - not run
     - not read
     - ``s7_release.rst``
   * - S8
     - volume_matcher
     - GDS, sign-off (PASS); same stages as V6
     - +0.265
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 564,879
     - ``s7_release.rst``
   * - S8
     - nishio_fm
     - GDS, sign-off (FAIL on slack, clocks and the stale pending row; no
       pin over the slew limit), flat timing (FAIL on the clock spread)
     - -0.100
     - -0.100
     - +0.090 (fast)
     - 0
     - 0
     - 270,077
     - ``s7_release.rst``
   * - S9
     - volume_matcher
     - GDS, sign-off (PASS)
     - +0.265
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 564,879
     - ``s10_release.rst``
   * - S9
     - nishio_fm
     - GDS, sign-off (FAIL only on the stale pending row), flat timing
       (PASS), every own check passes
     - +0.161
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 269,939
     - ``s10_release.rst``
   * - S10
     - volume_matcher
     - GDS, sign-off (PASS), release 1.1
     - +0.265
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 564,879
     - ``s10_release.rst``
   * - S10
     - nishio_fm
     - GDS, sign-off (PASS), flat timing (PASS), release 1.1
     - +0.161
     - 0
     - +0.094 (fast)
     - 0
     - 0
     - 269,939
     - ``s10_release.rst``
   * - E0
     - volume_matcher, ECO of revision 2 on S10
     - ECO stage, GDS, sign-off (PASS, ``frozen`` passing)
     - +0.250
     - 0
     - +0.083 (fast)
     - not read
     - 0
     - 565,650
     - ``e0_eco_trial.rst``
   * - E0
     - nishio_fm, ECO of revision 2 on S10
     - ECO stage (0 markers after one antenna round); sign-off not completed
       (the machine was stopped)
     - not run
     - not run
     - not run
     - not read
     - not run (0 routing markers)
     - not read
     - ``e0_eco_trial.rst``
   * - E1
     - volume_matcher, release 1.1 rebuilt
     - GDS, sign-off (PASS), the same figures as S10
     - +0.265
     - 0
     - +0.083 (fast)
     - not read
     - 0
     - 564,879
     - ``e1_release.rst``
   * - E1
     - nishio_fm, release 1.1 rebuilt
     - GDS, sign-off (PASS), flat timing (PASS), every own check passes
     - +0.161
     - 0
     - +0.094 (fast)
     - not read
     - 0
     - 269,939
     - ``e1_release.rst``
   * - E1
     - volume_matcher, ECO of revision 2, release 1.2
     - ECO stage, GDS, sign-off (PASS, ``frozen`` passing)
     - +0.250
     - 0
     - +0.083 (fast)
     - not read
     - 0
     - 565,650
     - ``e1_release.rst``
   * - E1
     - nishio_fm, ECO of revision 2, release 1.2
     - ECO stage, GDS, sign-off (PASS, ``frozen`` passing), flat timing
       (PASS), every own check passes
     - +0.161
     - 0
     - +0.094 (fast)
     - not read
     - 0
     - 270,268
     - ``e1_release.rst``
   * - L1
     - volume_matcher RTL at 2, 4 and 8 lanes
     - bench runs with a probe of the score latency by stage (25, 22 and
       21 cycles)
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - ``l1_score_latency.rst``
   * - A2
     - both levels of release 1.1, rebuilt
     - final databases; the mended trunk audit fails the partition on 2
       nets (the old audit passes it) and passes the top
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``a2_trunk_definition.rst``
   * - S12
     - volume_matcher, base of release 1.3
     - GDS, sign-off (PASS), every own check passes
     - +0.266
     - 0
     - +0.082 (fast)
     - not read
     - 0
     - 565,118
     - ``s12_release.rst``
   * - S12
     - nishio_fm, base of release 1.3
     - GDS, sign-off (PASS), flat timing (PASS), every own check passes
     - +0.092
     - 0
     - +0.078 (fast)
     - not read
     - 0
     - 269,255
     - ``s12_release.rst``
   * - S12
     - volume_matcher, ECO of revision 2 on S12's base
     - ECO stage (bf0dd9b), GDS, sign-off (PASS, ``frozen`` passing)
     - +0.250
     - 0
     - +0.082 (fast)
     - not read
     - 0
     - 565,890
     - ``s12_release.rst``
   * - S12
     - nishio_fm, ECO of revision 2 on S12's base
     - ECO stage (bf0dd9b), GDS; sign-off void (started beside the
       partition's), goals failed there (142 nets routed again against
       100)
     - +0.092
     - 0
     - +0.078 (fast)
     - not read
     - 0
     - 269,620
     - ``s12_release.rst``
   * - R1
     - nishio_fm, ECO of revision 2 on S12's base, every unchanged release
       net held, nets named in markers let go
     - ECO stage on a copy of S12's build, stopped (DRT-0218 on the nets
       let go)
     - not read
     - not read
     - not read
     - not read
     - 10 markers against held nets
     - not read
     - ``s14_release.rst``
   * - R2
     - nishio_fm and volume_matcher, ECO keeping the wires of nets that only
       gain pins
     - ECO stage on a copy of S12's build (87 and 147 nets routed again)
     - not read
     - not read
     - not read
     - not read
     - 0 markers, but open (S13)
     - not read
     - ``s14_release.rst``
   * - R3
     - nishio_fm and volume_matcher, ECO routing those nets in guides from
       their old wires
     - ECO stage on a copy of S12's build (126 and 155 nets routed again)
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - ``s14_release.rst``
   * - R4
     - nishio_fm, ECO with a held first pass and a usual second pass
     - ECO stage on a copy of S12's build, stopped (9 markers at the second
       pass's 64th iteration)
     - not read
     - not read
     - not read
     - not read
     - 9
     - not read
     - ``s14_release.rst``
   * - S13
     - volume_matcher and nishio_fm, base layout (S12's) at 511dbdc
     - sign-off (PASS at both levels), every own check passes
     - +0.266, +0.092
     - 0
     - +0.082, +0.078 (fast)
     - not read
     - 0
     - 565,118; 269,255
     - ``s14_release.rst``
   * - S13
     - volume_matcher, ECO of R2
     - ECO stage, GDS, sign-off (FAIL: 47 opens in routing, lvs,
       parasitics); stopped in the top's sign-off
     - not read
     - not read
     - not read
     - not read
     - 47 opens
     - not read
     - ``s14_release.rst``
   * - S14
     - volume_matcher, ECO of revision 2 on S12's base (release 1.3)
     - sign-off of S12's ECO database (PASS, ``frozen`` and goals passing)
     - +0.250
     - 0
     - +0.082 (fast)
     - not read
     - 0
     - 565,890
     - ``s14_release.rst``
   * - S14
     - nishio_fm, ECO of revision 2 on S12's base (release 1.3)
     - sign-off of S12's ECO database (OPEN: goals, 142 nets routed again
       against 100), flat timing (PASS), every own check passes,
       ``make handoff-eco``
     - +0.092
     - 0
     - +0.078 (fast)
     - not read
     - 0
     - 269,620
     - ``s14_release.rst``
