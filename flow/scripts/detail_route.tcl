# ==============================================================================
# detail_route.tcl : fill, detailed route and antenna repair
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(GRADE_DIR)/grade.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

if { ![grt::have_routes] } {
  utl::error FLW 181 "the input database has no global routes"
}

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break Metal1 spacing beside some
# cells. Fill placed before the detailed route is routed around like any cell.
filler_placement $fill_cells
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 182 "$violations placement violations after fill"
}
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

proc route_detail { round } {
  detailed_route \
    -output_drc $::reports/5_2_route_drc_$round.rpt \
    -droute_end_iter $::droute_end_iteration \
    -verbose 1
}

route_detail 0

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each round takes the fill out to make room for the diodes, puts it back and
# routes again; a violation left after the last round fails the stage.
set round 0
while { [check_antennas -report_file $reports/5_2_antenna_$round.rpt] > 0 } {
  incr round
  if { $round > $antenna_droute_rounds } {
    utl::error FLW 183 "antenna violations remain after $antenna_droute_rounds rounds"
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  route_detail $round
}
utl::report "antenna rounds after the detailed route: $round"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set markers [detailed_route_num_drvs]
utl::report "detailed route markers: $markers"
if { $markers > 0 } {
  write_db [file rootname [file rootname $::env(STAGE_OUTPUT)]]_failed.odb
  utl::error FLW 184 "$markers routing markers after the detailed route"
}

report_design_area
write_db $::env(STAGE_OUTPUT)
