# ==============================================================================
# abstract_lib.tcl : Liberty timing model of a level, one corner
# ==============================================================================

# Make runs this once a corner, since with several corners loaded every view
# gets the slow corner's clock-to-output.
# The SDC is read without its driving cell, which write_timing_model would
# count into every arc, the clock tree path too. set_drive 0 afterwards does
# not undo a driving cell.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}
source $::env(FLOW_SCRIPTS)/load.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_dont_use $::env(DONT_USE_CELLS)

# A level with signal wires is modelled from its routes.
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}

if { $routed } {
  # The routed level is extracted with the kit's rules and the technology
  # LEF's cut resistance (set by wire_rc.tcl), and scaled as sign-off's corner
  # parasitics are: capacitance times 1.12 at the slow corner, 0.88 at the
  # fast one and 1.0 at the typical one, resistance nominal at all three.
  set rc_scale [dict get {slow 1.12 fast 0.88 typ 1.0} $::env(CORNERS)]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
  set spef [file rootname $::env(LIB_OUTPUT)].spef
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]
  utl::report "model from the routed level, capacitance scaled by $rc_scale"
} else {
  estimate_parasitics -placement
  # The placed database has no clock tree, and its unbuffered clock net gave
  # the model 7.8 to 13.7 ns of insertion and a 3.9 pF clock pin. A tree is
  # built in this session alone, so that the model carries a tree's latency;
  # the database is not written.
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  utl::report "model from the placed level, with a tree built in this session"
}

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
  -cell_name $::env(DESIGN_NAME) $::env(LIB_OUTPUT)
