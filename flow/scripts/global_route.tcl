# ==============================================================================
# global_route.tcl : global route, repair on its parasitics, antennas
# ==============================================================================

# The tree is built, so the port budgets follow it from the first read.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(GRADE_DIR)/grade.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------

# The platform's flat adjustment first, then the partition's own by layer.
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.05
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Partition edges
# ------------------------------------------------------------------------------

if { [info exists partition_master] } {
  source $::env(FLOW_SCRIPTS)/partition_diodes.tcl
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
set guide_file [file rootname [file rootname $::env(STAGE_OUTPUT)]].guide
file mkdir $reports

# A route with overflow is kept for inspection and the stage fails.
if { [catch { global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose } message] } {
  write_db [file rootname [file rootname $::env(STAGE_OUTPUT)]]_failed.odb
  utl::error FLW 171 "global route failed: $message"
}

# ------------------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
utl::report "after global route"
report_worst_slack -max
report_worst_slack -min

# The slew repairs see the wire capacitance of the worst nets, and keep in
# hand the estimate's remaining error against extraction (doc/constraints.rst).
wire_rc slew
estimate_parasitics -global_routing
repair_slews "global route" $grt_slew_margin $grt_cap_margin

# Long input wires run side by side under a macro's pin edge, where the
# extracted slew came out up to 2.25 times this estimate. The nets into the
# macros are repaired again alone, with every other net held, so that each
# macro pin is kept to its own limit with that much in hand.
if { [info exists grt_macro_slew_margin] } {
  array set macro_input {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set macro_input([[$iterm getNet] getName]) 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![$net isDoNotTouch] && ![info exists macro_input([$net getName])] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::report "macro input nets: [array size macro_input]"
  repair_design -slew_margin $grt_macro_slew_margin -cap_margin $grt_cap_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}
wire_rc timing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -verbose
repair_timing -hold -hold_margin $grt_hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas

set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 172 "$violations placement violations"
}

estimate_parasitics -global_routing
utl::report "after repair"
report_worst_slack -max
report_worst_slack -min

# New buffers and diodes join the supply nets by the grid's own rules
global_connect
report_design_area

write_guides $guide_file
write_db $::env(STAGE_OUTPUT)
