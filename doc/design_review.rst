===================================
Nishio-FM design review record
===================================

1 Scope
=======

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below is a case that failed on the plan as it then
stood. The table gives the case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=workload`` and so on), and the reference model's
checks by their pytest names in ``tests/test_model.py``.

2 First review
==============

The first review found the eight faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both flash buffers full, so a single control ready stays low for a
       sweep or for ever. A table write waits, ``reg_ack`` never rises, and
       read data can queue behind match words held by ``mr_ready``.
     - high
     - A ready for each kind, a holding register for the one access, read
       data first on the result bus with its own holding register in the
       merge, and the bridge waits for the other side to be idle after a
       reset of one domain.
     - ``test=registers`` (tables loaded while flashes arrive, accesses
       during sweeps), ``test=backpressure`` (reads while ``mr_ready`` is
       low), ``test=reg_reset``, ``test=core_reset``
   * - R2
     - A short event reuses pairs left in a matrix by an earlier event, and
       a sweep can overwrite a matrix that the assignment still reads.
     - high
     - Present-cluster mask and flash count beside each matrix, cleared at
       sweep start; assignment visits present pairs only; a sweep starts
       only on a released matrix.
     - ``test=edge_cases`` (a full event followed by short ones),
       ``test_stale_scores_are_never_used``
   * - R3
     - obs 1,000 on every photodetector: the true cluster (pred 1,000) and a
       wrong one (pred 300) saturate to one 16-bit score and the tie picks
       the wrong cluster. A zero prediction has no ln.
     - high
     - Full signed sum through the lane sum, an order-preserving code, and
       LN(0) defined as -1.0.
     - ``test_bright_pair_keeps_its_order``, ``test=edge_cases`` (R3 event and a
       cluster wholly out of the volume). In the specification's arithmetic
       the two sums are -94,554 and -86,489 units.
   * - R4
     - Runs of short clusters froze the accumulators, so a score was written
       26 to 47 cycles after its read, and 31 cycles at 2 lanes.
     - high
     - Last-in-cluster flag stored with each point; the read of a cluster's
       last point is held until N cycles after the previous one.
     - 25-cycle assertion in the RTL during every run,
       ``test=short_clusters``
   * - R5
     - In ``shift`` a 0 shifted into a reset synchronizer resets the level,
       and every chain shifts out zeros.
     - medium
     - Each reset synchronizer passes its raw input while ``test_mode`` is 1,
       held by case analysis in ``shift``.
     - ``rtl/common/reset_sync.v`` bypass and the shift-mode case analysis;
       the scan shift simulation through every chain (``make check-scan``,
       on the final netlists in ``make signoff``)
   * - R6
     - The 2,070-cycle bound had no condition on cluster size.
     - medium
     - The workload uses clusters of at least N points; the stall cost is
       stated and checked with short clusters.
     - ``test=workload`` (figure ``event_cycles``), ``test=short_clusters``
   * - R7
     - The partition cell estimate is low, so the outline and the top's
       coordinates move.
     - medium
     - Outline from the first synthesis at 52%; top regions written in terms
       of the partition's width and height.
     - floorplan check in CI (outline, utilization, regions)
   * - R8
     - Clock slew at register pins binds harder than 0.5 ns: a clock gate
       driving eight scan flops over 80 um gives 0.152 ns at typical.
     - medium
     - Leaf nets budgeted at about 0.23 ns at the aged slow corner; a clock
       gate driving more than five flip-flops or 50 um gets a buffer.
     - clock transition at every clock-tree pin in the flat timing check
       of ``make signoff``; in run R2 sign-off's worst register clock pin
       was 88 ps at typical

3 Second review
===============

The second review gave the four cases below. Each was run on the design or
settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - obs 1,000 on all photodetectors; clusters predicting 1,000 and about
       1,050 differ by about 19 units, but a 16-bit code (sign, 5-bit
       exponent, 10-bit mantissa) steps by 64 there, so both can tie and the
       worse cluster wins. In the fixed-point arithmetic the pair 1,000 and
       1,048 ties in the old code, so the tests use it.
     - high
     - The matrices store a 24-bit code (18-bit mantissa, a step of 0.25
       units at that sum); the match word carries its upper 16 bits.
     - ``test_near_pair_separated_by_wide_code``, ``test=edge_cases``
   * - S2
     - With one ready on the result bus, read data waits behind match words
       held by ``mr_ready``, and ``reg_ack`` never comes.
     - high
     - ``result_ready`` applies to match words only. A register response is
       driven for one cycle and always taken.
     - ``test=backpressure``
   * - S3
     - The last-in-cluster flag is known only after the point's own read, so
       the hold comes too late (a score at 26 cycles at 4 lanes).
     - high
     - Points are written three words late with the flag of the point two
       places later in bit 30, and each buffer's first two flags are held in
       flip-flops.
     - 25-cycle assertion, ``test=short_clusters``
   * - S4
     - An asynchronous core reset near a clock edge changes SRAM inputs in
       their setup window during a sweep, and can disturb the tables, which
       the host does not reload.
     - medium
     - Reset assertion is synchronized as well as release, so every SRAM
       input changes only after a clock edge; the tables are specified to
       survive ``rst_n``.
     - ``test=core_reset`` (traffic after a mid-sweep reset without
       reloading tables), recovery and removal timing of the reset nets

4 Findings from the runs
========================

One finding against the specification came from the runs after the RTL
freeze and changed the RTL (specification section 9).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A core reset after ``reg_ack`` rose restarts the acknowledged access
       while the host still holds ``reg_req``, so a write to a register that
       the reset clears takes effect again, where the interface says that it
       is lost. A request held high through a register port reset is taken
       again in the same way.
     - medium
     - The request level to the core falls with ``reg_ack``, and a request
       held high through a whole register port reset is taken only once the
       host has lowered ``reg_req``.
     - ``test=reg_reset``, ``test=core_reset`` and ``test=both_resets``
       (a held write of DRIFT_SCALE with the reset swept over 35 cycles,
       acknowledged and pending), the test plan's section on the bridge

5 Findings of release 1.0
=========================

Release 1.0 (run S5) left the top open on slew, and its hand-off views had
defects. The findings below changed the implementation, not the
specification. Each names the run that covers it; S10 is the release run of
1.1 (``runs/s10_release.rst``), and S9 its twin with the same stages.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The global route's estimate gave 1.60 times less slew than
       extraction on the top's 50 worst nets, and 2.16 times less on
       ``u_register_bridge/access_address[1]`` (0.601 against 1.298 ns),
       because the flow took the platform's 2 ohm a cut and 0.086 fF/um on
       Metal5 where sign-off extracts with 20 ohm and about 0.22 fF/um on
       bundled wires.
     - high
     - Wire RC from the kit's extraction rules, the technology LEF's cut
       resistance and capacitance fitted to sign-off's extraction, in a
       timing view and a slew view, with the slew margin derived from the
       measured error (``doc/constraints.rst``, section 5.5).
     - runs/w1_wire_rc.rst: S5's routes (1.03 times on the slew view), run
       V6 (1.04 times, worst pin 0.846 ns) and S7's top (1.094 times, worst
       ratio 1.365, not the 5% aimed at); S10's top has every pin at or
       below 0.897 ns
   * - I2
     - Every partition output was closed to 30 fF, but at the top the
       worst copies drove up to 216 fF of wire (``u_volume1``'s readies and
       result outputs).
     - medium
     - Each output closed to the worst copy's extracted load of S5, 100 to
       230 fF (``doc/constraints.rst``, section 3.3).
     - run V6, ``SIGNOFF PASS`` with the loads (runs/w2_partition_loads.rst);
       S10's partition passes with them, and its top reads no partition
       output over the slew limit
   * - I3
     - A drive-1 bridge register drove a scan link and two buffers 550 um
       away (194 fF). No repair buffered it, since the estimate saw 88 fF,
       and no check held scan links to a length.
     - medium
     - The estimate of I1, and a limit of 450 um a unit of drive on every
       scan link in the final databases. Moving the bridge's registers to
       their loads congested the middle channel and was set aside.
     - the check on S5's final databases (top fails at 690 um, partition
       passes at 443 um) and its 1 um bad case (runs/w3_bridge_links.rst);
       S10: longest link 385 um at the top, 343 um in the partition, and no
       bridge pin over the slew limit
   * - I4
     - The ECO repair took 13 violations to 9, but its buffers, placed on
       Steiner points inside the partitions, were legalized up to 334 um
       from their nets, so the ECO was set aside.
     - medium
     - Each new buffer goes to the nearest point of its net's global route
       and may move 50 um across and 20 um up or down to a site; the strips
       and channels were 4 to 25% used in S5.
     - run E6 on S5's routed top, accepted with 4 pins left at 1.106 ns
       (runs/w4_eco_placement.rst); in S7 the ECO found a worse slew after
       its full reroute and was set aside, and in S8 to S10 it had nothing
       to repair
   * - I5
     - The top's route passed its antenna check only in its fifth round, on
       600 um Metal2 runs into ``sg13g2_buf_4`` channel repeaters (ratio 350
       against 200), which a diode helps only where the router joins it
       below Metal3.
     - medium
     - ``sg13g2_buf_8`` repeaters, whose gate holds such a run at 165.
     - S7 (three rounds) and S10 (two rounds at the top, one in the
       partition), runs/w5_repeater_antennas.rst; the first check's
       violations at the top lie on partition edge nets, not on repeater
       runs
   * - I6
     - In the top's GDS every standard cell inside the partition cell, and
       36 SRAM leaf cells shared by both macros, held every shape twice.
     - low
     - Each block merged from its own GDS with every cell kept once, and a
       GDS check that fails on a doubled or twice defined cell.
     - ``make handoff`` on S5's build and after S10, with its bad cases
       (354 cells at the top, each defined once and none doubled)
   * - I7
     - The hand-off netlists were not simulated.
     - low
     - ``make handoff`` compares them with the netlists that sign-off's
       gate-level simulation ran, and fails on one changed cell.
     - ``make handoff`` on S5's build and after S10 (both levels the same
       file as sign-off's, 12 of 12 gate-level runs passed), with its bad
       cases
   * - I8
     - The reset check's bad cases printed bare ``reset_xcheck FAIL`` lines,
       so a passing log read as a failed check.
     - low
     - Each bad case is printed as an expected failure, and must fail with
       unknown outputs.
     - ``check-reset-x`` in CI on 979330e
   * - I9
     - With the fixes of I1 and I2 the top's timing-driven placement filled
       the south strip at the match channel's foot to 50% (36% in S5) with
       the fenced match buffer and the repair's buffers, and the global
       route detoured clock nets there by millimetres. S6's detailed route
       stopped after 43 iterations with 19 markers at that foot.
     - high
     - Soft keepouts for the global placer at the junction, buffered
       register clock pads and repeaters without diodes took the global
       route back to 9 rounds with 0.295 ns of clock slew. The match
       buffer's members are spread over a 600 um fence, which took the strip
       to 28% and the detailed route to 261 markers at its fourth iteration
       (S6 1,023, S5 121).
     - runs S6, D6, X8 and X9 (runs/s6_release.rst); S7 to S10 routed the
       top to no markers (12 iterations in S10); the spread moved the
       buffer's clock gate 270 um from its tree's root, which 045a4af
       corrected (runs/s7_release.rst)
   * - I10
     - At the top's global route ``repair_design`` buffered a fanout of the
       scan enable with a drive-1 cell and left the new net at 1.21 ns on
       the slew view, though it reported nothing left; that net gave all
       nine slew violations of S7's routed top (1.058 ns).
     - high
     - Every slew repair of the global route and the ECO runs twice, and a
       third time if a pin is still over the limit (``repair_slews``).
     - run Q7 replayed the global route (18 pins to none on the slew
       view); S8 and S10 routed the top with no pin over the limit (0.892
       and 0.897 ns), runs/s7_release.rst
   * - I11
     - The tree builder hung a match buffer register straight on a branch
       net whose buffer stood 750 um away in the match channel; the net
       counted as a leaf, ran on the signal layers, and gave 0.21 ns of
       clock slew at typical against sign-off's 0.15 ns (S7).
     - medium
     - A register on a branch net gets a leaf buffer of its own beside it,
       so every branch is a trunk (``cts_branch_leaf_buffer``).
     - run Q8 (0.243 to 0.038 ns at that pin on the global route); S10's
       sign-off passes its clock slew check at every corner
   * - I12
     - The balance of the top's registers against the partition pins saw
       the registers' tree 0.28 ns earlier than the global route did, and
       flat timing read a core clock spread of 0.787 ns against 0.6 ns (S7).
     - medium
     - The balance targets the top's registers 0.28 ns earlier
       (``clock_register_offset``).
     - run Q8 (top registers' mean 3.775 to 3.496 ns); S10's flat timing
       reads a spread of 0.476 ns
   * - I13
     - The path from ``mr_ready`` through the match buffer's packed cone read
       +0.120 ns on the global route and -0.081 ns at sign-off (S7), since the
       timing view's mean capacitance is below that of packed nets.
     - medium
     - The top's global route repairs setup with 0.25 ns in hand.
     - run Q8 (+0.281 ns on the global route); S10's sign-off reads
       +0.161 ns at the top and flat timing +0.163 ns

6 Revision 2 and the review of release 1.1
==========================================

Revision 2 of the register view (interface document, section 8) came as a
change request after release 1.1 was signed off, and it is made as an ECO on
that release's routed databases (integration notes, section 9). Its points,
and two findings of the review of release 1.1, are listed below. E0 is the
ECO's trial on a copy of S10's build (``runs/e0_eco_trial.rst``); E1 is the
release run of 1.2 (``runs/e1_release.rst``), in which every row below was
covered again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A visibility table write during a sweep can mix old and new values in
       an event's scores, and nothing shows whether that happened.
     - medium
     - STATUS bit 31 is a sticky table flag, set by a table write while the
       volume sweeps and cleared by the STATUS write and ``rst_n``; a
       flip-flop on the free-running clock (specification, section 10).
     - ``test=registers,seed=3`` of revision 2 in each volume (set in a
       sweep, not set between sweeps or by reads, held, read with the
       counts, cleared by the write and by ``rst_n``, kept over
       ``reg_rst_n``), on the RTL in CI and on the ECO'd netlists in
       sign-off's ``gatesim`` (E0 partition, E1 both levels)
   * - V2
     - A drop in the cycle of the clearing STATUS write is lost, so a run's
       totals can disagree with the sources' own counts by one.
     - low
     - Counted as the first of the new period: bit 0 of each count takes the
       drop in the clearing cycle.
     - ``test=edge_cases,seed=1`` and ``seed=10`` of revision 2: one drop of
       each kind placed in the slot after the data word, found by a paired
       read at the same timing; revision 1 fails them by one count
   * - V3
     - The ID does not tell revision 2 from revision 1.
     - low
     - ID reads 0x4E464D02.
     - every ID read of the revision 2 bench
   * - V4
     - Place and route again would discard a closed layout, and an ECO that
       moves, removes or resizes a release cell changes what was signed off.
     - high
     - The ECO stage locks every release cell, adds cells only in free
       sites, routes only the nets it touches, and stops on a moved or
       resized cell; ``[frozen]`` holds placement, pins, pin order and
       outline against release 1.1.
     - ``frozen`` of both ECO configurations in E1 (partition in E0 too),
       with their targets on cells added, removed, resized and moved and
       nets routed again
   * - V5
     - New nets of the patch run between clusters up to 740 um apart and
       could break the slew limit, or load the release's nets and paths
       (E0's first attempt: 2.68 ns on one new net, a scan-out path of
       release 1.1 at -0.147 ns).
     - high
     - Inputs far from the patch or at the fanout limit are read through a
       tap buffer beside their driver; the new nets alone are repaired on
       the slew view with a 34% margin (V8); the table flag takes a register
       leaf with room under the fanout limit of 8.
     - ``electrical``, ``slack`` and ``clocks`` of both ECO configurations,
       flat timing over the ECO'd levels with the table flags' clock
       arrival and hold at the fast corner (E1: +0.298 ns)
   * - V6
     - A new flip-flop outside the chains leaves it untested.
     - medium
     - The table flag joins the shortest chain of each partition, ahead of
       that chain's nearest flip-flop (four chains of 1,157).
     - scan shift through every chain of both ECO'd netlists, floorplan check
       with the scan link limit on the ECO'd databases (E1)
   * - V7
     - The patch is hand-written against the release's flip-flops and can
       differ from the revised RTL (E0's first attempt read the access state's
       execute bit from the wrong one-hot bit, and five registers per
       partition differed).
     - high
     - The bindings name the one-hot bits that synthesis gives; sign-off's
       ``equiv`` compares each ECO'd netlist with the synthesis of the patched
       RTL and ``rtl`` with the patched RTL, and the bench runs on the ECO'd
       netlists in gate-level simulation.
     - ``equiv``, ``rtl`` and ``gatesim`` of both ECO configurations (E1;
       the partition's first attempt in E0 failed ``equiv``)
   * - V8
     - The slew repairs keep 26% of the limit in hand on the strength of the
       slew view's worst ratio to extraction read once by hand on S7
       (1.365); S10's correlation report gave the timing view alone.
     - medium
     - ``make rc-correlation`` reports the slew view too, in every release
       run. On S10 it reads 1.275 worst at the partition and 1.361 at the
       top, above the 1.22 on which 26% rests, so the margin is derived
       again as 34% and the ECO repairs its new nets with it; release 1.1
       is frozen with 26% (constraints, section 5.5).
     - S10's build, read again; ``make rc-correlation`` in E1 (the same
       ratios)
   * - V9
     - The point store's write enable stuck at 1 was argued equivalent
       without a test or proof. A core reset right after a point write does
       leave the stores different, which the argument missed.
     - low
     - None needed: no port sees it. The write index restarts at 0 after a
       reset and a sweep reads only below the count, so the differing word
       is rewritten before any read. The enable is kept, since the macro
       does not arbitrate a read and a write of one word, which the mutant
       makes and the design never does.
     - ``scripts/proofs/run_point_write_enable.sh``, a k-induction proof on
       the decoder and sequencer with one tracked address, with three covers
       and a bad case without the write index reset that must fail (CI)
   * - V10
     - A new net of the ECO routed beside a release net adds coupling that
       the ECO's repair, which holds the new nets alone, does not see. In
       E1 the top's worst slew went from 0.897 to 0.900 ns on a release pin
       (``place8052/A``) whose wires are unchanged, with 1.4 fF more coupling
       from ``eco_rev2_tapped_7``, and the top's reset net ``net7947`` gained
       3.0 fF, which cost a shift-mode recovery path 12 ps of 2.15 ns.
     - low
     - None in release 1.2: the pin is under the 1.0 ns limit and over the
       0.9 ns aim by 0.3 ps. A next change should read the slew of the
       release nets beside its new routes on the ECO's extraction before it
       is signed off (README, open items).
     - ``electrical`` of ``nishio_fm-eco`` (E1), and the coupling of the net
       in sign-off's extractions of release 1.1 and of the ECO in E1

7 Findings of releases 1.2 and 1.3
==================================

K1 came from a review of the clock trunk audit against the requirement
that it stands for, K2 from the ECO of revision 2 on the new base. S12 is
the run of release 1.3's base layout (``runs/s12_release.rst``), which
laid both levels out again with the fix of K1, and in which the ECO made
revision 2 on it; S14 is the sign-off run of release 1.3
(``runs/s14_release.rst``), and S13 is the run of the ECO route that kept
the wires of nets that only gain pins and stopped on 47 opens (section 3
of that record).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The flow and the trunk audit took a trunk to be a clock net that
       reaches no register clock pin. A branch that also clocks a register
       therefore got no rule, was routed with the signal nets on any layer
       and was never audited, and the partition had no leaf buffer to keep
       registers off branches. In the partition of releases 1.1 and 1.2 two
       branches each drove an SRAM's clock pin beside padding buffers and
       clock gates and ran 990 um on Metal2 and Metal3 without the rule,
       and the audit passed (``clknet_leaf_26_net13054``,
       ``clknet_leaf_30_net13054``, run A2).
     - high
     - One test in ``flow/scripts/clock_trunks.tcl``: a trunk is a clock net
       that drives a buffer, inverter or clock gate that is a stage of the
       tree (the tree builder's dummy loads do not count). The rule, the
       trunk route and the audit use it. Both levels give the registers of a
       trunk a leaf buffer, the clock tree stage stops if one is left, and
       the audit fails a register on a trunk.
     - audit cases ``branch_register`` (fails for the register, the missing
       rule and the Metal3 run; release 1.2's audit passed it) and
       ``dummy_load`` (passes) in CI; A2: the mended audit fails release
       1.1's partition on the two nets; S12: leaf buffers for 2 branches in
       the partition and 8 at the top, trunk audit PASS at both levels,
       both levels signed off with every own check passing
   * - K2
     - The ECO stage clears and routes again whole every release net whose
       pins change, so a net that the patch reads gains one tap buffer
       beside its driver and is still routed again from end to end. At
       the top these are the register bridge's address bits, which cross
       the chip to the four distribution arbiters: on S12's base their new
       routes broke the antenna rule on four nets, the antenna round put 13
       diodes in, and the router moved 99 release nets, 142 nets routed
       again against the ECO's target of 100.
     - medium (a target of the ECO's own; every other check of
       ``nishio_fm-eco`` passes)
     - Not fixed. Four routes were tried and set aside: keeping the wires
       of nets that only gain pins (the router left each new pin apart from
       the old wire), holding the unchanged release nets as fixed metal,
       with or without a second usual pass (markers left), and guides from
       the old wires (126 nets). The miss stands in ``signoff/pending``.
     - R1 to R4 and S13 (``runs/s14_release.rst``, section 2: 47 opens in
       S13's ``volume_matcher-eco``); S14: ``goals`` of ``nishio_fm-eco``
       OPEN on 142 nets routed again, every other check passing

