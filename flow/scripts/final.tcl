# ==============================================================================
# final.tcl : final database, DEF and netlist of a routed level
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# Every cell, fill and diodes too, on the supply nets by the grid's own rules
global_connect

set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 191 "$violations placement violations"
}

# The DEF feeds the GDS stream-out; the netlist leaves out fill, which has
# no logic.
write_def $::env(DEF_OUTPUT)
write_verilog -remove_cells [concat $fill_cells] $::env(NETLIST_OUTPUT)
report_design_area
write_db $::env(STAGE_OUTPUT)
