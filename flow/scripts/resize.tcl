# ==============================================================================
# resize.tcl : slew, capacitance and fanout repair after placement
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set_dont_use $::env(DONT_USE_CELLS)
# The top plans the repeaters of wires that climb its channels
if { [info exists channel_repeater_spacing] } {
  source [file dirname $::env(LEVEL_SETTINGS)]/channel_repeaters.tcl
}

wire_rc slew
estimate_parasitics -placement

repair_design

# New buffers join the supply nets by the grid's own connection rules
global_connect

report_design_area
write_db $::env(STAGE_OUTPUT)
