# ==============================================================================
# net_slews.tcl : worst slew of every signal net at one corner
# ==============================================================================
#
# Environment: CORNERS (the one corner timed), LIB_FILES (its Liberty), STAGE_INPUT (database), SDC_FILE,
# RC_SCRIPT (the wire RC that the estimate uses), RC_VIEW (its view, timing
# when empty), SPEF_INPUT (extracted
# parasitics; when empty, the database's global routes are estimated), and
# OUTPUT (a table of net, worst pin, slew in ns).

define_corners $::env(CORNERS)
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $::env(CORNERS) $lib
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
if { [info exists ::env(RC_VIEW)] && $::env(RC_VIEW) != "" } {
  wire_rc $::env(RC_VIEW)
}

if { $::env(SPEF_INPUT) != "" } {
  read_spef $::env(SPEF_INPUT)
  set source "extracted $::env(SPEF_INPUT)"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set source "global routes of $::env(STAGE_INPUT)"
} else {
  utl::error RCC 1 "$::env(STAGE_INPUT) has no global routes and no SPEF was given"
}

set output [open $::env(OUTPUT) w]
puts $output "# parasitics: $source"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if { $db_net == "NULL" || [$db_net isSpecial] || [$db_net getSigType] != "SIGNAL" } {
    continue
  }
  set worst_slew -1
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $worst_pin != "" } {
    puts $output "[get_full_name $net]\t$worst_pin\t[format %.4f $worst_slew]"
    incr count
  }
}
close $output
utl::report "net_slews: $count nets from $source"
