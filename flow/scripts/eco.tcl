# ==============================================================================
# eco.tcl : slew and capacitance repair on extracted parasitics
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(GRADE_DIR)/grade.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set trunk_boxes [trunk_boxes [trunk_nets]]

# Extraction orders the wires and drops the router's via-stack patches from
# them, so a copy of each trunk's wire is kept to go back on its net.
set trunk_wires {}
dict for {net boxes} $trunk_boxes {
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set trunk_wires $net $copy
}

# The routed nets are extracted with the kit's rules and timed at the slow
# corner, where the slew and capacitance limits bind.
define_process_corner -ext_model_index 0 X

# The kit's rules are nominal, and the slow corner takes their capacitance
# times 1.12 as its maximum.
proc extract_slow { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
  read_spef -corner slow $spef
}

proc electrical_violations { label } {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::report "$label: $slew slew and $capacitance capacitance violations at the slow corner"
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set ::worst_slew_slack [sta::max_slew_check_slack]
  utl::report [format "%s: worst slew slack %.3f ns" $label $::worst_slew_slack]
  return [expr {$slew + $capacitance}]
}

extract_slow $reports/5_3_eco_before.spef
set violations_before [electrical_violations "routed database"]
set worst_before $worst_slew_slack
if { $violations_before == 0 } {
  utl::report "nothing to repair, so the ECO leaves the routed database as it is"
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file mtime $::env(STAGE_OUTPUT) [clock seconds]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if { ![grt::have_routes] } {
  utl::error FLW 185 "the routed database has no global routes"
}
remove_fillers

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# The new nets of the repair have no extracted parasitics, so they are
# estimated with the slew view, as at global route. With the timing view an
# ECO buffer on S5's top left its own net at 1.35 ns.
wire_rc slew
global_route -start_incremental
if { ![info exists eco_slew_margin] } {
  set eco_slew_margin $grt_slew_margin
}
repair_slews ECO $eco_slew_margin $grt_cap_margin

# Only new and resized cells are legalized, so the rest keep their places.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] || $before($name) != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "[llength $changed] cells added or resized"

# The repair places its buffers on a Steiner tree of the pins, which at the
# top runs through the partitions, and in S5 the legalizer then moved them up
# to 334 um from their nets (2.044 ns). Each new buffer goes first to the
# nearest point of the route that its net had, found from the original net's
# guides, and may then move no farther than the ECO's displacement limit.
proc routed_net { net } {
  while { $net != "NULL" && [llength [$net getGuides]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [info exists ::before([$driver getName])] } {
      return "NULL"
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

set snapped 0
foreach inst $changed {
  if { [info exists before([$inst getName])] } {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set net [routed_net [$iterm getNet]]
    }
  }
  if { $net == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gx [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set gy [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $gx $gy]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr snapped
}
utl::report "$snapped new buffers placed on their nets' routes"

if { [info exists eco_max_displacement] } {
  set legalized [catch { detailed_placement -max_displacement $eco_max_displacement } message]
} else {
  set legalized [catch { detailed_placement } message]
}
if { $legalized != 0 } {
  utl::warn FLW 189 "ECO rejected, its cells could not be legalized: $message"
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file mtime $::env(STAGE_OUTPUT) [clock seconds]
  exit
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again from its guides, because the detailed
# router does not take up its own routes again. With the changed nets alone
# cleared it stopped with DRT-1010 at off-track macro and port pins, and with
# those nets cleared too it left shorts on every layer.
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire != "NULL" && ![dict exists $trunk_boxes $net] } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# The repair leaves the clock nets alone, so the trunks keep their routes and
# are held as fixed metal while the rest is routed again.
hold_trunks $trunk_boxes

# ------------------------------------------------------------------------------
# Detailed route, antennas, fill
# ------------------------------------------------------------------------------

proc route_detail { round } {
  detailed_route \
    -output_drc $::reports/5_3_eco_drc_$round.rpt \
    -droute_end_iter $::droute_end_iteration \
    -verbose 1
}

route_detail 0

# Antennas left after the last round set the ECO aside below, like markers.
set round 0
set antennas [check_antennas -report_file $reports/5_3_eco_antenna_$round.rpt]
while { $antennas > 0 && $round < $antenna_droute_rounds } {
  incr round
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  route_detail $round
  set antennas [check_antennas -report_file $reports/5_3_eco_antenna_$round.rpt]
}

# The antenna check skips special nets, so the trunks are checked here again.
# The placement check takes held boxes over cell pins for blocked layers, so
# it follows the release.
release_trunks
set trunk_antennas [check_antennas -report_file $reports/5_3_eco_antenna_released.rpt]

filler_placement $fill_cells
global_connect
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 187 "$violations placement violations after the ECO"
}

# The trunks get their own wires back, and the result is written before it is
# extracted again, because extraction orders every wire and drops the
# router's via-stack patches from it. In S2 an accepted ECO written after
# that extraction left minimum-area markers that the router had not seen.
dict for {net copy} $trunk_wires {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
report_design_area
set candidate [file rootname [file rootname $::env(STAGE_OUTPUT)]]_candidate.odb
write_db $candidate

# An ECO that leaves markers, no fewer violations or a worse slew is set
# aside, and the routed database goes on unchanged. At the top, repair buffers
# in the blocked channels were legalized far from their nets, and one ECO
# that halved the count left 3.56 ns where the worst had been 1.41 ns.
set markers [detailed_route_num_drvs]
utl::report "detailed route markers: $markers"
set violations_after 0
set worst_after $worst_before
if { $markers == 0 } {
  extract_slow $reports/5_3_eco_after.spef
  set violations_after [electrical_violations "after the ECO"]
  set worst_after $worst_slew_slack
}
if { $markers > 0 || $antennas > 0 || $trunk_antennas > 0 || $violations_after >= $violations_before
     || $worst_after < $worst_before } {
  file rename -force $candidate [file rootname [file rootname $::env(STAGE_OUTPUT)]]_rejected.odb
  utl::warn FLW 188 [format "ECO rejected (%d markers, %d antennas, %d trunk antennas, %d violations\
    against %d before, worst slew slack %.3f ns against %.3f ns), so the routed database\
    goes on unchanged" $markers $antennas $trunk_antennas $violations_after $violations_before \
    $worst_after $worst_before]
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file mtime $::env(STAGE_OUTPUT) [clock seconds]
  exit
}

file rename -force $candidate $::env(STAGE_OUTPUT)
file mtime $::env(STAGE_OUTPUT) [clock seconds]
