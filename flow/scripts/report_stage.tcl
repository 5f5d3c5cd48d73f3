# ==============================================================================
# report_stage.tcl : timing and clock figures of a stage's database
# ==============================================================================

# The clock is propagated from the start, so the port budgets follow the tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# A routed stage is timed on the global routes kept in its database, as the
# routing session saw them. Routes read back with read_guides lost most of
# their wire (0.004 pF for 440 um at a visibility macro's A_DIN), which gave
# hold misses of 0.114 ns that the routed design does not have.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

set report [open $::env(REPORT) w]
puts $report "parasitics   $parasitics"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# One path comes back for each path group, so the worst is taken over them.
proc worst_path_slack { delay scene } {
  set worst INF
  foreach path [find_timing_paths -path_delay $delay -scenes $scene] {
    set slack [get_property $path slack]
    if { $worst == "INF" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "INF" } {
    return INF
  }
  return [format %.3f $worst]
}

puts $report [format "setup wns    %s ns (slow), tns %.3f ns" \
  [worst_path_slack max slow] [sta::total_negative_slack -max]]
puts $report "hold wns     [worst_path_slack min fast] ns (fast), [worst_path_slack min slow] ns (slow)"

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
set skew_text [sta::redirect_string_end]
foreach line [split $skew_text "\n"] {
  if { [regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value check] } {
    lappend skews "$value $check"
  }
}
puts $report "skew         [join $skews { ns, }] ns (report_clock_skew, with uncertainty)"

# Latency of each register's active edge, midway between early and late, as
# the port budgets take it; clock gates are no sinks.
set latencies [dict get [::clock_arrival::latencies] clk]
foreach corner $::env(CORNERS) {
  set flops {}
  set macros {}
  dict for {pin corners} $latencies {
    if { ![dict exists $corners $corner] } {
      continue
    }
    set value [expr {1e9 * [dict get $corners $corner]}]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend macros [list [get_full_name $pin] $value]
    } else {
      lappend flops $value
    }
  }
  set low  [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts $report [format "latency      %s: flip-flops %.3f to %.3f ns, mean %.3f, spread %.3f (%d pins)" \
    $corner $low $high $mean [expr {$high - $low}] [llength $flops]]
  foreach macro [lsort -index 0 $macros] {
    lassign $macro name value
    puts $report [format "arrivals     %s: %s %.3f ns, %+.3f ns against the flip-flops' mean" \
      $corner $name $value [expr {$value - $mean}]]
  }
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Every pin of every clock net, and separately the register clock pins, which
# carry the tighter leaf budget. The worst of the loaded corners is the slow one.
foreach pin [all_registers -clock_pins] {
  set clock_pin_of_register([get_full_name $pin]) 1
}
set worst_tree 0.0
set worst_tree_pin ""
set worst_leaf 0.0
set worst_leaf_pin ""
set clock_nets 0
set trunk_nets 0
foreach db_net [$block getNets] {
  if { [$db_net getSigType] != "CLOCK" } {
    continue
  }
  incr clock_nets
  if { [$db_net getNonDefaultRule] != "NULL" } {
    incr trunk_nets
  }
  foreach iterm [$db_net getITerms] {
    set name [$iterm getName]
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst_tree } {
      set worst_tree $slew
      set worst_tree_pin $name
    }
    if { [info exists clock_pin_of_register($name)] && $slew > $worst_leaf } {
      set worst_leaf $slew
      set worst_leaf_pin $name
    }
  }
}
puts $report [format "clock slew   %.3f ns at %s (every clock pin)" $worst_tree $worst_tree_pin]
puts $report [format "clock slew   %.3f ns at %s (register clock pins)" $worst_leaf $worst_leaf_pin]
puts $report "clock nets   $clock_nets, $trunk_nets on the trunk rule"

# ------------------------------------------------------------------------------
# Area and paths
# ------------------------------------------------------------------------------

set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } {
    continue
  }
  incr cells
  if { [string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]] } {
    incr clock_buffers
  }
}
puts $report "cells        $cells ($clock_buffers from the tree builder)"
puts $report ""
puts $report $skew_text
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format summary >> $::env(REPORT)
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format summary >> $::env(REPORT)
report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $::env(REPORT)
