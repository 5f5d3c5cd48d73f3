===================================
L1: score latency by stage
===================================

1 Method
========

The RTL of db0deb7 was simulated with Verilator 5.046 and the top-level
bench (``tb/nishio_fm_tb.sv``), with the kit's SRAM models and a behavioural
stand-in for the clock gate cell. A probe module, bound into every
``volume_matcher`` and kept outside the repository, queued the cycle of each
``pair_read`` (the read of a pair's last point) and took, for the n-th pulse
of each signal below, its cycle less that of the n-th read. The copies at 4
and 8 lanes changed only the default of ``LIKELIHOOD_LANES`` in a copy of
``volume_matcher.v``. Each count is over every pair of every volume of the
runs named.

2 Result
========

Every pair of a run gave the same cycle, so each cell is a single figure.

======================================================  =======  =======  =======
Signal (cycle counted from the last point's read)       2 lanes  4 lanes  8 lanes
======================================================  =======  =======  =======
``pair_end``, the captured point at the voxel stage     2        2        2
``handoff_load``, the last accumulate                   8        8        8
``lane_valid``, the lane sums held                      21       17       15
``score_valid``, the code held                          23       20       19
upper score word written (``lower_pending``)            24       21       20
lower score word written (``score_lower_write``)        25       22       21
======================================================  =======  =======  =======

Runs: ``test=workload`` and ``test=edge_cases +seed=1`` at each lane count
(720 and 480 pairs in ``u_volume0``), and at 2 lanes also
``test=short_clusters`` and ``test=backpressure +seed=2``, which gave 25 for
every pair in all four volumes. The RTL's own check
(``volume_matcher.v``, score latency check) measures the same interval.

The budget of the specification (section 4.4) counted one write where the
lower score word follows the upper one a cycle later, and so gave 24, 20 and
18. The true totals are 25, 22 and 21, so the design's two lanes meet the
limit of 25 with no cycle to spare.

At 4 lanes ``test=short_clusters`` failed its own stall check (first word at
cycle 28,676, no earlier than 28,787 expected), since the bench counts the
stall cost of eight-cycle hand-offs; the design is built at 2 lanes, where it
passes.
