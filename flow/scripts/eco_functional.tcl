# ==============================================================================
# eco_functional.tcl : functional ECO on a routed level
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(GRADE_DIR)/grade.tcl
source $::env(FLOW_SCRIPTS)/trunk_route.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

set reports [file join [file dirname $::env(STAGE_OUTPUT)] reports]
file mkdir $reports

source $::env(ECO_BINDING)
source $::env(ECO_PATCH)

set db [ord::get_db]

set max_fanout 8

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Each wire's codes are summed, so that a net that the router rewrote in
# another shape is found after the route.
proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return "none"
  }
  set count [$wire length]
  set sum 0
  for { set i 0 } { $i < $count } { incr i } {
    set sum [expr {($sum * 31 + [$wire getOpcode $i] * 7 + [$wire getData $i]) % 1000000007}]
  }
  return "$count:$sum"
}

array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}
array set start_wire {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set start_wire([$net getName]) [wire_signature $net]
  }
}

if { ![grt::have_routes] } {
  utl::error FLW 201 "the start database has no global routes"
}
set trunk_boxes [trunk_boxes [trunk_nets]]
global_route -start_incremental

# Fill is taken out for the new cells and put back, cell by cell, wherever
# no new cell landed.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
utl::report "[llength $fillers] fill cells taken out"

# ------------------------------------------------------------------------------
# Patch nets
# ------------------------------------------------------------------------------

proc pin_of { inst_name pin_name } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 202 "no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 203 "$inst_name has no pin $pin_name"
  }
  return $iterm
}

# Antenna diodes are no loads for the fanout limit, as sign-off counts it:
# the partition of S12 signs off with a net of 8 loads and 6 diodes.
proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal]
         && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    utl::error FLW 204 "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

array set patch_net {}
set changed_nets {}
set added_cells {}

# Every binding is read before any pin is moved, so that an input can name
# the old net of a pin that an output then takes over.
dict for {port binding} $patch_inputs {
  if { [lindex $binding 0] == "flop" } {
    continue
  }
  set net [[pin_of {*}$binding] getNet]
  if { $net == "NULL" } {
    utl::error FLW 205 "[join $binding /] has no net"
  }
  set patch_net($port) $net
}

# New flip-flops
dict for {flop spec} $new_flops {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $spec master]] $flop]
  lappend added_cells $inst
  set q [new_net ${eco_prefix}_[dict get $spec q]]
  [$inst findITerm Q] connect $q
  set patch_net([dict get $spec q]) $q
  lappend patch_outputs [dict get $spec d] [list $flop D]
}

# Outputs take over their pins
foreach {port target} $patch_outputs {
  set net [new_net ${eco_prefix}_$port]
  set iterm [pin_of {*}$target]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    lappend changed_nets $old
  }
  $iterm connect $net
  set patch_net($port) $net
  lappend changed_nets $net
}

foreach name [dict keys $patch_ports] {
  if { [dict get $patch_ports $name] == "input" } {
    lappend changed_nets $patch_net($name)
  }
}

# Cells
set index 0
foreach cell $patch_cells {
  lassign $cell master pins
  incr index
  set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}_$index]
  if { $inst == "NULL" } {
    utl::error FLW 207 "cell ${eco_prefix}_$index of $master could not be made"
  }
  lappend added_cells $inst
  foreach {pin name} $pins {
    if { ![info exists patch_net($name)] } {
      set patch_net($name) [new_net ${eco_prefix}_$name]
      lappend changed_nets $patch_net($name)
    }
    [$inst findITerm $pin] connect $patch_net($name)
  }
}
utl::report "[llength $added_cells] cells added: [llength $patch_cells] of the patch,\
  [dict size $new_flops] flip-flops"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, with
# nets of more than ten pins left out (resets), and the new cells are pulled
# together in a few rounds. Only they are then legalized.
array set is_new {}
foreach inst $added_cells {
  set is_new($inst) 1
}

proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours { inst } {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 10 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

array set place_target {}
foreach inst $added_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [neighbours $inst] {
    if { ![info exists is_new($other)] } {
      lassign [cell_center $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if { $count > 0 } {
    set place_target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
}
foreach round {1 2 3 4 5 6} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if { [info exists is_new($other)] } {
        if { [info exists place_target($other)] } {
          lassign $place_target($other) x y
        } else {
          continue
        }
      } else {
        lassign [cell_center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if { $count > 0 } {
      set place_target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
  }
}

# A reset or scan enable is taken from the net of its buffer tree that is
# nearest the new flip-flop and has room under the fanout limit.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc net_with_room { net x y } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "" || ![is_buffer $driver] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set queue [list $net]
  set best ""
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend queue [[$inst findITerm X] getNet]
      }
      lassign [cell_center $inst] sx sy
      set sum_x [expr {$sum_x + $sx}]
      set sum_y [expr {$sum_y + $sy}]
      incr count
    }
    if { $count == 0 || [load_count $net] >= $::max_fanout } {
      continue
    }
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  if { $best == "" } {
    utl::error FLW 214 "no net of the tree of [$net getName] has room for another load"
  }
  return [lindex $best 1]
}

# A new flip-flop takes the nearest leaf of the free-running tree that has
# room under the fanout limit, and goes halfway between its logic and that
# leaf's registers.
proc clock_leaf { x y pattern } {
  set best ""
  foreach net [$::block getNets] {
    if { ![string match $pattern [$net getName]] || [load_count $net] >= $::max_fanout } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [cell_center [$iterm getInst]] sx sy
        set sum_x [expr {$sum_x + $sx}]
        set sum_y [expr {$sum_y + $sy}]
        incr count
      }
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net $cx $cy]
    }
  }
  if { $best == "" } {
    utl::error FLW 208 "no leaf net $pattern has room for another register"
  }
  return [lrange $best 1 end]
}

dict for {flop spec} $new_flops {
  set inst [$block findInst $flop]
  lassign $place_target($inst) x y
  lassign [clock_leaf $x $y [dict get $spec leaves]] leaf leaf_x leaf_y
  [$inst findITerm CLK] connect $leaf
  lappend changed_nets $leaf
  set place_target($inst) [list [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]]
  utl::report "$flop clocked from [$leaf getName], [load_count $leaf] registers with it"
}

# Only the new cells are legalized, each from its target where it has one.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [info exists ::is_new($inst)] } {
      if { [info exists ::place_target($inst)] } {
        lassign $::place_target($inst) x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      }
      $inst setPlacementStatus PLACED
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc add_new { inst } {
  lappend ::added_cells $inst
  set ::is_new($inst) 1
}

legalize_new

dict for {flop spec} $new_flops {
  set inst [$block findInst $flop]
  lassign [cell_center $inst] x y
  set reset [net_with_room [[pin_of {*}[dict get $spec reset]] getNet] $x $y]
  [$inst findITerm RESET_B] connect $reset
  lappend changed_nets $reset
  utl::report "$flop reset from [$reset getName]"
}

# The legalizer's limit is counted in whole sites and rows, so the check
# allows twice the limit.
set worst_move 0
foreach inst $added_cells {
  lassign $place_target($inst) x y
  lassign [cell_center $inst] cx cy
  set moved [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  set worst_move [expr {max($worst_move, $moved)}]
  if { $moved > 2 * $eco_max_displacement } {
    utl::error FLW 209 "[$inst getName] legalized [format %.1f $moved] um from its place"
  }
}
utl::report [format "new cells legalized up to %.1f um from their places" $worst_move]

# ------------------------------------------------------------------------------
# Taps and repair of the new nets
# ------------------------------------------------------------------------------

# An input is read through a buffer beside its driver where the release's net
# would pass the fanout limit or reach a patch cell far from its driver. The
# release's net then gains one short branch, and the long wire is new.
set tap_count 0
dict for {name direction} $patch_ports {
  if { $direction != "input" } {
    continue
  }
  set net $patch_net($name)
  set driver [driver_of $net]
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [info exists is_new($inst)] } {
      lappend loads $iterm
      if { $driver != "" } {
        lassign [cell_center $driver] dx dy
        lassign [cell_center $inst] lx ly
        set reach [expr {max($reach, (abs($lx - $dx) + abs($ly - $dy)) / double($dbu))}]
      }
    }
  }
  if { [llength $loads] == 0 || $driver == "" || [info exists is_new($driver)] } {
    continue
  }
  set fanout [load_count $net]
  if { $fanout <= $max_fanout && $reach <= $eco_tap_distance } {
    continue
  }
  if { $fanout - [llength $loads] >= $max_fanout } {
    utl::error FLW 206 "[$net getName] is at the fanout limit and cannot feed $name"
  }
  incr tap_count
  set buffer [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] ${eco_prefix}_tap_$tap_count]
  add_new $buffer
  set tapped [new_net ${eco_prefix}_tapped_$tap_count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tapped
  set place_target($buffer) [cell_center $driver]
  lappend changed_nets $tapped
  utl::report [format "%s read through %s: %d loads, %.0f um from its driver" $name \
    [$buffer getName] $fanout $reach]
}
if { $tap_count > 0 } {
  legalize_new
}

# The repair sees the new nets alone, on the slew view with the margin that
# its measured error needs, and no cell or net of the release is resized or
# buffered.
set new_net_names {}
foreach net $changed_nets {
  if { [string match "${eco_prefix}_*" [$net getName]] } {
    lappend new_net_names [$net getName]
  }
}
set before_repair [llength $added_cells]
array set is_new_net {}
foreach name $new_net_names {
  set is_new_net($name) 1
}
foreach inst [$block getInsts] {
  if { ![info exists is_new($inst)] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![info exists is_new_net([$net getName])] } {
    $net setDoNotTouch 1
  }
}
wire_rc slew
estimate_parasitics -placement
repair_slews ECO $eco_repair_slew_margin $grt_cap_margin
foreach inst [$block getInsts] {
  if { ![info exists start_master([$inst getName])] && ![info exists is_new($inst)] } {
    add_new $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm getSigType] == "SIGNAL" } {
        lappend changed_nets [$iterm getNet]
      }
    }
  }
}
utl::report "the repair of the new nets added [expr {[llength $added_cells] - $before_repair}] cells"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
legalize_new
estimate_parasitics -placement

set slew_limit [expr {$eco_slew_limit * (100 - $eco_repair_slew_margin) / 100.0}]
set worst_new 0
set worst_name ""
foreach net $changed_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $worst_new } {
      set worst_new $slew
      set worst_name [get_full_name $pin]
    }
  }
}
utl::report [format "worst slew on the changed nets %.3f ns at %s (placement, slew view), aim %.3f ns" \
  $worst_new $worst_name $slew_limit]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains are traced from each flip-flop's scan input back through buffers to
# the flip-flop or port before it. A new flip-flop goes into a shortest
# chain, just ahead of that chain's nearest flip-flop.
proc scan_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm SCD] != "NULL" } {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

array set next_flop {}
set heads {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if { $scd == "NULL" || [info exists is_new($inst)] } {
    continue
  }
  set source [scan_source $scd]
  if { [lindex $source 0] == "flop" } {
    set next_flop([lindex $source 1]) $inst
  } elseif { [lindex $source 0] == "port" } {
    lappend heads $inst
  }
}
array set chain_of {}
set chain_lengths {}
foreach head $heads {
  set length 0
  set inst $head
  while { 1 } {
    set chain_of($inst) $head
    incr length
    if { ![info exists next_flop($inst)] } {
      break
    }
    set inst $next_flop($inst)
  }
  lappend chain_lengths $length
  set length_of($head) $length
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
utl::report "scan chains before the ECO: [lsort -integer $chain_lengths]"

dict for {flop spec} $new_flops {
  set inst [$block findInst $flop]
  lassign [cell_center $inst] x y
  set best ""
  foreach candidate [array names chain_of] {
    if { $length_of($chain_of($candidate)) != $shortest || $candidate == $chain_of($candidate) } {
      continue
    }
    lassign [cell_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $candidate]
    }
  }
  set after [lindex $best 1]
  set link [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link
  [$after findITerm SCD] connect [[$inst findITerm Q] getNet]
  set enable [net_with_room [[$after findITerm SCE] getNet] $x $y]
  [$inst findITerm SCE] connect $enable
  lappend changed_nets $link $enable
  incr length_of($chain_of($after))
  utl::report [format "%s joins the scan chain of %s ahead of %s, %.1f um away" $flop \
    [$chain_of($after) getName] [$after getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "[llength $changed_nets] nets cleared for the route"
global_route -end_incremental -congestion_report_file $reports/6_1_eco_congestion.rpt

hold_trunks $trunk_boxes

proc route_detail { round } {
  detailed_route \
    -output_drc $::reports/6_1_eco_drc_$round.rpt \
    -droute_end_iter $::droute_end_iteration \
    -verbose 1
}

route_detail 0
set round 0
set antennas [check_antennas -report_file $reports/6_1_eco_antenna_$round.rpt]
while { $antennas > 0 && $round < $antenna_droute_rounds } {
  incr round
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  route_detail $round
  set antennas [check_antennas -report_file $reports/6_1_eco_antenna_$round.rpt]
}
release_trunks
set trunk_antennas [check_antennas -report_file $reports/6_1_eco_antenna_released.rpt]
set markers [detailed_route_num_drvs]
utl::report "ECO route: $markers markers, $antennas antenna violations after $round rounds,\
  $trunk_antennas on the trunks"
if { $markers > 0 || $antennas > 0 || $trunk_antennas > 0 } {
  utl::error FLW 210 "the ECO route is not clean"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set new_boxes {}
foreach inst [$block getInsts] {
  if { ![info exists start_master([$inst getName])] } {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient status
  set master [$db findMaster $master]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $new_boxes {
    lassign $box bx by bx_max by_max
    if { $x < $bx_max && $bx < $x_max && $y < $by_max && $by < $y_max } {
      set free 0
      break
    }
  }
  if { !$free } {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
utl::report "$restored fill cells put back, [llength $dropped] under new cells"

# The rest of each taken-out fill cell is filled again, widest cell first.
# The placer's own fill is not used, since it overlapped the cells put back.
set fill_masters {}
foreach name $fill_cells {
  set master [$db findMaster $name]
  lappend fill_masters [list [$master getWidth] $master]
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set fill_index 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  if { [lsearch -exact $dropped $name] < 0 } {
    continue
  }
  set master [$db findMaster $master]
  set segments [list [list $x [expr {$x + [$master getWidth]}]]]
  set y_max [expr {$y + [$master getHeight]}]
  foreach box $new_boxes {
    lassign $box bx by bx_max by_max
    if { $by >= $y_max || $by_max <= $y } {
      continue
    }
    set cut {}
    foreach segment $segments {
      lassign $segment start end
      if { $bx_max <= $start || $bx >= $end } {
        lappend cut $segment
        continue
      }
      if { $bx > $start } {
        lappend cut [list $start $bx]
      }
      if { $bx_max < $end } {
        lappend cut [list $bx_max $end]
      }
    }
    set segments $cut
  }
  foreach segment $segments {
    lassign $segment position end
    while { $position < $end } {
      set placed 0
      foreach entry $fill_masters {
        lassign $entry width fill_master
        if { $position + $width <= $end } {
          set inst [odb::dbInst_create $block $fill_master FILLER_${eco_prefix}_[incr fill_index]]
          $inst setOrient $orient
          $inst setLocation $position $y
          $inst setPlacementStatus $status
          set position [expr {$position + $width}]
          set placed 1
          break
        }
      }
      if { !$placed } {
        utl::error FLW 215 "a gap of [expr {$end - $position}] dbu at ($position, $y) fits no fill cell"
      }
    }
  }
}
utl::report "$fill_index fill cells placed in the gaps around new cells"
global_connect

set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 211 "$violations placement violations after the ECO"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $reports/6_1_eco_changes.rpt w]
puts $record "# Cells added by the ECO: name, master, x, y (um)"
set added 0
set fill_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    if { ![info exists start_master($name)] || $start_place($name) != [concat [$inst getLocation] [$inst getOrient]] } {
      incr fill_added
    }
    continue
  }
  if { [info exists start_master($name)] } {
    if { $start_master($name) != [[$inst getMaster] getName] } {
      utl::error FLW 212 "$name was resized"
    }
    if { $start_place($name) != [concat [$inst getLocation] [$inst getOrient]] } {
      utl::error FLW 213 "$name was moved"
    }
    continue
  }
  lassign [$inst getLocation] x y
  puts $record [format "cell  %-45s %-20s %9.2f %9.2f" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr added
}
puts $record "# Fill cells: [llength $dropped] taken out under new cells, $fill_added added in the gaps"
foreach name $dropped {
  puts $record "fill_removed  $name"
}

puts $record "# Nets routed again: name, why"
array set cleared {}
foreach net $changed_nets {
  set cleared([$net getName]) 1
}
set rerouted 0
set by_router 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists start_wire($name)] } {
    puts $record "net   $name new"
  } elseif { [info exists cleared($name)] } {
    puts $record "net   $name pins_changed"
  } elseif { $start_wire($name) != [wire_signature $net] } {
    puts $record "net   $name moved_by_router"
    incr by_router
  } else {
    continue
  }
  incr rerouted
}
close $record
utl::report "ECO record: $added cells added, $rerouted nets routed again ($by_router by the\
  router alone), in $reports/6_1_eco_changes.rpt"

report_design_area
write_db $::env(STAGE_OUTPUT)
