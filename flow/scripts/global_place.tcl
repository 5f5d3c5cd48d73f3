# ==============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max

buffer_ports

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_pad_global -pad_right $place_pad_global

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
