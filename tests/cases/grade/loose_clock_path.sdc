# ============================================================================
# loose_clock_path.sdc : transition limits with a 0.6 ns clock path
# ============================================================================

set_max_transition 1.0 [current_design]
set_max_transition 0.6 -clock_path [all_clocks]
