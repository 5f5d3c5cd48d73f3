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
