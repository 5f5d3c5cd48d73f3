# ==============================================================================
# handoff_lib.tcl : Liberty timing model of a routed level, one corner
# ==============================================================================

# Make runs this once a corner, since with several corners loaded every view
# gets the slow corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_INPUT)

# The SDC is read without its driving cell, which write_timing_model would
# count into every input arc. The integrating level drives these pins with
# its own cells, and set_drive 0 afterwards does not undo a driving cell.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]

report_wns
report_worst_slack -min
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) \
  $::env(LIB_OUTPUT)
