# ==============================================================================
# detail_route.tcl : fill, detailed route and antenna repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Trunk session
# ------------------------------------------------------------------------------

# The fill and the trunk route run in a session of their own, because the
# router keeps the nets it read first for every later route in a session and
# takes no change of their special flag.
set stage_root [file rootname [file rootname $::env(STAGE_OUTPUT)]]
if { ![info exists ::env(TRUNK_SESSION)] } {
  set trunk_db ${stage_root}_trunks.odb
  set trunk_log [file join [file dirname $stage_root] logs [file tail $stage_root]_trunks.log]
  set status [catch {
    exec env TRUNK_SESSION=1 STAGE_OUTPUT=$trunk_db.tmp \
      openroad -no_init -threads $::env(NUM_CORES) -exit [info script] > $trunk_log 2>@1
  } message]
  if { $status != 0 || [catch {exec grep -q {^\[ERROR} $trunk_log}] == 0 } {
    utl::error FLW 189 "trunk session failed, see $trunk_log: $message"
  }
  file rename -force $trunk_db.tmp $trunk_db
  set ::env(STAGE_INPUT) $trunk_db
}

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(GRADE_DIR)/grade.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

if { ![grt::have_routes] } {
  utl::error FLW 181 "the input database has no global routes"
}

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

# The placement check is left until the trunks are released, since it takes
# their held boxes over the cell pins for blocked layers (DPL-0010).
proc fill_rows {} {
  filler_placement $::fill_cells
  global_connect
}

proc check_rows {} {
  set violations [check_placement -verbose]
  if { $violations > 0 } {
    utl::error FLW 182 "$violations placement violations after fill"
  }
}

proc fix_antennas { label route } {
  set round 0
  while { [check_antennas -report_file $::reports/${label}_antenna_$round.rpt] > 0 } {
    incr round
    if { $round > $::antenna_droute_rounds } {
      utl::error FLW 183 "$label: antenna violations remain after $::antenna_droute_rounds rounds"
    }
    remove_fillers
    repair_antennas $::antenna_diode -iterations $::antenna_iterations \
      -ratio_margin $::antenna_ratio_margin
    fill_rows
    {*}$route $round
  }
  utl::report "$label: $round antenna rounds"
}

# ------------------------------------------------------------------------------
# Fill and trunks
# ------------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break Metal1 spacing beside some
# cells. Fill placed before the detailed route is routed around like any cell.
# Each antenna round takes the fill out to make room for the diodes and puts
# it back before routing again.
if { [info exists ::env(TRUNK_SESSION)] } {
  fill_rows
  check_rows

  proc route_trunks { round } {
    set ::trunk_markers [route_trunks_alone [trunk_nets] $::reports/5_2_trunks_drc_$round.rpt]
  }
  route_trunks 0
  fix_antennas 5_2_trunks route_trunks
  if { $trunk_markers > 0 } {
    write_db ${stage_root}_failed.odb
    utl::error FLW 190 "$trunk_markers routing markers after the trunk route"
  }
  clear_access_points
  write_db $::env(STAGE_OUTPUT)
  exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

hold_trunks [trunk_boxes [trunk_nets]]

proc route_detail { round } {
  detailed_route \
    -output_drc $::reports/5_2_route_drc_$round.rpt \
    -droute_end_iter $::droute_end_iteration \
    -verbose 1
}

route_detail 0
fix_antennas 5_2_route route_detail

set markers [detailed_route_num_drvs]
utl::report "detailed route markers: $markers"
if { $markers > 0 } {
  release_trunks
  write_db ${stage_root}_failed.odb
  utl::error FLW 184 "$markers routing markers after the detailed route"
}

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# The antenna check skips special nets, so the trunks are checked here again.
release_trunks
check_rows
set violations [check_antennas -report_file $reports/5_2_route_antenna_released.rpt]
if { $violations > 0 } {
  write_db ${stage_root}_failed.odb
  utl::error FLW 193 "$violations antenna violations on the released trunks"
}

report_design_area
write_db $::env(STAGE_OUTPUT)
