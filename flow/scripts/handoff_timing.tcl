# ==============================================================================
# handoff_timing.tcl : setup and hold of a routed level, one mode and corner
# ==============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_INPUT)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Header
set report $::env(REPORT)
set header [open $report w]
puts $header "level      $::env(DESIGN_NAME)"
puts $header "mode       $::env(MODE)"
puts $header "corner     $::env(CORNER)"
puts $header "database   [file tail $::env(STAGE_INPUT)]"
puts $header "parasitics [file tail $::env(SPEF_INPUT)]"
puts $header "constraints [file tail $::env(SDC_FILE)]"
foreach lib $::env(LIB_FILES) {
  puts $header "liberty    [file tail $lib]"
}
if { $::env(TIMING_NOTE) != "" } {
  puts $header "note       $::env(TIMING_NOTE)"
}
puts $header ""
close $header

# Summary
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report

# The resolved constraints, with each port delay's reference pin as chosen
# at this corner
if { $::env(SDC_OUTPUT) != "" } {
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUTPUT)
}
