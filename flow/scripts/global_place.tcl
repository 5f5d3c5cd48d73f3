# ==============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max

buffer_ports

# Soft blockages keep the global placer's own cells out of the channel
# crossings and mouths, whose tracks the through wires need. Only the global
# placer reads them, and they are removed once it has run.
set keepouts {}
if { [info exists place_keepouts] } {
  foreach {name x0 y0 x1 y1} $place_keepouts {
    set keepout [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $keepout setSoft
    lappend keepouts $keepout
  }
}

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_pad_global -pad_right $place_pad_global

foreach keepout $keepouts {
  odb::dbBlockage_destroy $keepout
}

# The top fences its match buffer beside the mr_ ports
if { [info exists partition_master] } {
  source $::env(FLOW_SCRIPTS)/partition_fence.tcl
}

source $::env(FLOW_SCRIPTS)/tie_share.tcl

estimate_parasitics -placement

# New buffers join the supply nets by the grid's own connection rules
global_connect
report_design_area

write_db $::env(STAGE_OUTPUT)
