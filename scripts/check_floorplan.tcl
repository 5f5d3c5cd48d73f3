# ==============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The settings file is held to the targets as well, so that no stage can drift
# from them unnoticed.

# Both levels
set target_signal_top   Metal5
set sync_wrappers       {bit_sync reset_sync}

# A sg13g2_sdfrbpq_1 reaches 0.9 ns of slew at 134 fF at the aged slow corner,
# about 450 um of wire between neighbours (0.25 fF/um there) with its loads'
# pins, and a drive-2 flip-flop twice that. No scan input may stand farther
# from the flip-flop that drives it, whichever stage made the link, since the
# repairs must buffer a longer one.
set scan_link_max_length 450.0

# Partition
set target_aspect       1.6
set target_aspect_tol   0.01
set target_utilization  52.0
set target_util_tol     1.0
set target_halo         40.0
set target_pin_count    85
set partition_grid      {Metal1 Metal5 TopMetal1}
set partition_grid_pins {TopMetal1}
set visibility_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set store_master        RM_IHPSG13_2P_512x32_c2_bm_bist

# Top, with each partition's corner as x = a w + b c, y = d h + e c
set target_channel      40.0
set top_grid            {Metal1 TopMetal1 TopMetal2}
set top_grid_pins       {TopMetal2}
set top_placements      {
  u_volume0 {0 0 0 1} R0
  u_volume3 {1 1 0 1} MY
  u_volume1 {2 2 0 1} MY
  u_volume2 {0 0 1 2} R0
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set level $::env(LEVEL)
source $::env(CHECK_SETTINGS)

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

set passes 0
set failures 0
proc check { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    puts "PASS  $message"
    incr ::passes
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_w   [um [$die dx]]
set die_h   [um [$die dy]]
set row     [lindex [$block getRows] 0]
set row_h   [um [[$row getSite] getHeight]]
set site_w  [um [[$row getSite] getWidth]]

# ------------------------------------------------------------------------------
# Settings against the targets
# ------------------------------------------------------------------------------

check { $signal_layer_max == $target_signal_top } \
  "settings: signals end on $target_signal_top ($signal_layer_max)"
check { [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $signal_layer_min] >= 0 } \
  "settings: signals start on Metal1 or above ($signal_layer_min)"
set routing_top [$block getMaxRoutingLayer]
if { $routing_top > 0 } {
  check { [[$tech findRoutingLayer $routing_top] getName] == $target_signal_top } \
    "database: routing ends on [[$tech findRoutingLayer $routing_top] getName]"
}
check { [lsort $grid_layers] == [lsort [expr {$level == "nishio_fm" ? $top_grid : $partition_grid}]] } \
  "settings: grid on $grid_layers"
if { $level == "volume_matcher" } {
  check { abs($macro_halo - $target_halo) < 1e-6 } "settings: macro halo $macro_halo um"
} else {
  check { abs($channel - $target_channel) < 1e-6 } "settings: channels $channel um"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Core area from its outline, which is an L at the top
proc core_area { block } {
  set points [[$block getCoreAreaPolygon] getPoints]
  set twice 0.0
  set count [$points size]
  for { set i 0 } { $i < $count } { incr i } {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($twice) / 2.0}]
}

proc utilization { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isFiller] } {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $area / [core_area $block]}]
}

if { $level == "volume_matcher" } {
  check { abs($aspect_ratio - $target_aspect) < 1e-6 && abs($start_utilization * 100.0 - $target_utilization) < 1e-6 } \
    "settings: outline $aspect_ratio:1 at [expr {$start_utilization * 100.0}]%"
  check { abs($die_w / $die_h / $target_aspect - 1.0) <= $target_aspect_tol } \
    [format "outline %.2f x %.2f um, ratio %.4f:1" $die_w $die_h [expr {$die_w / $die_h}]]

  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
  set start [utilization [[$floorplan_db getChip] getBlock]]
  check { abs($start - $target_utilization) <= $target_util_tol } \
    [format "starting utilization %.2f%% (cells and macros over the core)" $start]
}
if { $level == "nishio_fm" } {
  set master [[ord::get_db] findMaster volume_matcher]
  set w [um [$master getWidth]]
  set h [um [$master getHeight]]
  set c $target_channel
  set expected_w [expr {3.0 * $w + 2.0 * $c}]
  set expected_h [expr {2.0 * $h + 5.0 * $c}]
  check { abs($die_w - $expected_w) < 0.01 && abs($die_h - $expected_h) < 0.01 } \
    [format "die %.2f x %.2f um for a %.2f x %.2f um partition" $die_w $die_h $w $h]

  # The notch is the north-east quarter, from half the width and half the height.
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for { set i 0 } { $i < [$points size] } { incr i } {
    lappend corners [format "%.2f %.2f" [um [[$points get $i] getX]] [um [[$points get $i] getY]]]
  }
  set corners [lsort -unique $corners]
  set notch [format "%.2f %.2f" [expr {$expected_w / 2.0}] [expr {$expected_h / 2.0}]]
  check { [llength $corners] == 6 && $notch in $corners } "L outline with its notch from ($notch) um"
  set notch_x [expr {round($expected_w / 2.0 * $dbu)}]
  set notch_y [expr {round($expected_h / 2.0 * $dbu)}]
  set in_notch 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] > $notch_x && [$box yMax] > $notch_y } {
      incr in_notch
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isPlaced] && [$box xMax] > $notch_x && [$box yMax] > $notch_y } {
      incr in_notch
    }
  }
  check { $in_notch == 0 } "no row or cell in the notch"
}
puts [format "INFO  utilization now %.2f%%" [utilization $block]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Master coordinates of a shape placed with the instance, for the orientations
# that the floorplan uses.
proc placed_rect { inst x0 y0 x1 y1 } {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0   { set xs [list $x0 $x1]; set ys [list $y0 $y1] }
    MX   { set xs [list $x0 $x1]; set ys [list [expr {$height - $y1}] [expr {$height - $y0}]] }
    MY   { set xs [list [expr {$width - $x1}] [expr {$width - $x0}]]; set ys [list $y0 $y1] }
    R180 {
      set xs [list [expr {$width - $x1}] [expr {$width - $x0}]]
      set ys [list [expr {$height - $y1}] [expr {$height - $y0}]]
    }
    default { error "orientation [$inst getOrient] of [$inst getName] not handled" }
  }
  return [list [expr {[$box xMin] + [lindex $xs 0]}] [expr {[$box yMin] + [lindex $ys 0]}] \
    [expr {[$box xMin] + [lindex $xs 1]}] [expr {[$box yMin] + [lindex $ys 1]}]]
}

# Direction in which a macro's signal pins face, from their placed shapes.
proc pin_side { inst } {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [placed_rect $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] \
          rect_x0 rect_y0 rect_x1 rect_y1
        if { $rect_y0 - [$box yMin] < [$box yMax] - $rect_y1 } {
          incr low
        } else {
          incr high
        }
      }
    }
  }
  return [expr {$low > $high ? "south" : "north"}]
}

proc halo_clear { inst halo } {
  set box [$inst getBBox]
  set margin [expr {round($halo * $::dbu) - 1}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$::block getRows] {
    set rect [$row getBBox]
    if { [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0 } {
      return 0
    }
  }
  return 1
}

if { $level == "volume_matcher" } {
  check { $visibility_orient == "R0" && $store_orient == "MX" } \
    "settings: visibility pair $visibility_orient, stores $store_orient"

  set visibility {}
  set stores {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
      $visibility_master { lappend visibility $inst } \
      $store_master { lappend stores $inst }
  }
  check { [llength $visibility] == 2 && [llength $stores] == 2 } \
    "two visibility macros and two stores"

  foreach inst $visibility {
    set box [$inst getBBox]
    check { [$inst getOrient] == "R0" && [pin_side $inst] == "south" } \
      "[$inst getName] [$inst getOrient], pins facing [pin_side $inst]"
    check { [um [expr {[$core yMax] - [$box yMax]}]] < $row_h } \
      "[$inst getName] on the north edge"
  }
  set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $visibility] 0]
  check { [string match $visibility_west [$west getName]] && [[$west getBBox] xMin] == [$core xMin] } \
    "[$west getName] holds photodetectors 0 to 7 and is flush west"
  check { [[[lindex $visibility 0] getBBox] yMin] == [[[lindex $visibility 1] getBBox] yMin] } \
    "visibility macros side by side"

  foreach inst $stores {
    set box [$inst getBBox]
    check { [$inst getOrient] == "MX" && [pin_side $inst] == "north" } \
      "[$inst getName] [$inst getOrient], pins facing [pin_side $inst]"
    check { [$box yMin] == [$core yMin] } "[$inst getName] flush on the south edge"
    check { [$box xMin] == [$core xMin] || [um [expr {[$core xMax] - [$box xMax]}]] < $site_w } \
      "[$inst getName] flush with the west or east core edge"
  }

  foreach inst [concat $visibility $stores] {
    set halo [$inst getHalo]
    check { $halo != "NULL" && [um [$halo xMin]] == $target_halo && [um [$halo yMax]] == $target_halo } \
      "[$inst getName] has a $target_halo um halo"
    check { [halo_clear $inst $target_halo] } "no row within $target_halo um of [$inst getName]"
  }
}

if { $level == "nishio_fm" } {
  check { [lrange $partitions 0 end] == [lrange $top_placements 0 end] } "settings: partitions placed as planned"
  foreach {name factors orient} $top_placements {
    lassign $factors a b d e
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {$a * $w + $b * $c}]
    set y [expr {$d * $h + $e * $c}]
    check { abs([um [$box xMin]] - $x) < 0.01 && abs([um [$box yMin]] - $y) < 0.01 && [$inst getOrient] == $orient } \
      [format "%s at (%.2f, %.2f) um %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  }
  set gaps {}
  foreach {left right} {u_volume0 u_volume3 u_volume3 u_volume1} {
    lappend gaps [um [expr {[[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax]}]]
  }
  lappend gaps [um [expr {[[[$block findInst u_volume2] getBBox] yMin] - [[[$block findInst u_volume0] getBBox] yMax]}]]
  set exact 1
  foreach gap $gaps {
    if { abs($gap - $c) > 0.005 } {
      set exact 0
    }
  }
  check { $exact } "channels between partitions [join [lmap gap $gaps {format %.2f $gap}] {, }] um"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_box { bterm } {
  set pin [lindex [$bterm getBPins] 0]
  return [list [um [[$pin getBBox] xMin]] [um [[$pin getBBox] yMin]] \
    [um [[$pin getBBox] xMax]] [um [[$pin getBBox] yMax]] \
    [[[lindex [$pin getBoxes] 0] getTechLayer] getName]]
}

if { $level == "volume_matcher" } {
  set signal_pins {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend signal_pins $bterm
    }
  }
  check { [llength $signal_pins] == $target_pin_count } "[llength $signal_pins] signal pins"

  set east_macro_x 0.0
  foreach inst $visibility {
    set east_macro_x [expr {max($east_macro_x, [um [[$inst getBBox] xMax]])}]
  }
  set north 0
  set layers_ok 1
  set min_x $die_w
  set max_x 0.0
  foreach bterm $signal_pins {
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    if { abs($y1 - [um [$die yMax]]) < 1e-3 } {
      incr north
    }
    if { $layer ni [list $pin_layer_hor $pin_layer_ver] } {
      set layers_ok 0
    }
    set min_x [expr {min($min_x, $x0)}]
    set max_x [expr {max($max_x, $x1)}]
  }
  check { $north == [llength $signal_pins] && $layers_ok } \
    "$north of [llength $signal_pins] signal pins on the north edge, on $pin_layer_ver or $pin_layer_hor"
  check { $min_x >= $east_macro_x - 1.0 && $max_x >= $die_w - 20.0 } \
    [format "pin cluster from x = %.2f to %.2f um, east of the visibility pair (%.2f um)" $min_x $max_x $east_macro_x]
  lassign [pin_box [$block findBTerm clk]] x0
  check { $x0 >= $min_x && $x0 <= $max_x } [format "clk in the cluster at x = %.2f um" $x0]
}

# Ports of the top by edge: each group's edge and its window along the edge.
proc port_group { patterns } {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc ports_within { bterms x0 y0 x1 y1 } {
  set inside 0
  foreach bterm $bterms {
    lassign [pin_box $bterm] px0 py0 px1 py1
    if { $px0 >= $x0 - 1e-3 && $px1 <= $x1 + 1e-3 && $py0 >= $y0 - 1e-3 && $py1 <= $y1 + 1e-3 } {
      incr inside
    }
  }
  return $inside
}

if { $level == "nishio_fm" } {
  set reach 60.0
  set groups [list \
    "points on the west edge of the north strip" {pt_*} \
      [list 0.0 [expr {2.0 * $h + 2.0 * $c}] 1.0 $die_h] \
    "flashes on the notch's west inner edge" {fl_*} \
      [list [expr {$die_w / 2.0 - 1.0}] [expr {$die_h / 2.0}] [expr {$die_w / 2.0}] $die_h] \
    "match results, clock and reset at the channel between u_volume0 and u_volume3" {mr_* clk rst_n} \
      [list $w 0.0 [expr {$w + $c}] 1.0] \
    "register port at the channel between u_volume3 and u_volume1" {reg_*} \
      [list [expr {2.0 * $w + $c - $reach}] 0.0 [expr {2.0 * $w + 2.0 * $c + $reach}] 1.0] \
    "test ports on the south edge" {scan_* test_mode} \
      [list 0.0 0.0 $die_w 1.0]]
  set grouped 0
  foreach {label patterns window} $groups {
    set bterms [port_group $patterns]
    incr grouped [llength $bterms]
    check { [llength $bterms] > 0 && [ports_within $bterms {*}$window] == [llength $bterms] } \
      "[ports_within $bterms {*}$window] of [llength $bterms] $label"
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  check { $grouped == $signals } "$grouped of $signals ports in a planned group"
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set wire_layers {}
set pin_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getWireShapeType] != "DRCFILL" } {
        lappend wire_layers [[$sbox getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set expected_grid [expr {$level == "nishio_fm" ? $top_grid : $partition_grid}]
set expected_pins [expr {$level == "nishio_fm" ? $top_grid_pins : $partition_grid_pins}]
check { [lsort -unique $wire_layers] == [lsort $expected_grid] } \
  "grid on [lsort -unique $wire_layers]"
check { [lsort -unique $pin_layers] == [lsort $expected_pins] } \
  "supply pins on [lsort -unique $pin_layers]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_flop { inst } {
  return [expr {[[$inst getMaster] findMTerm SCD] != "NULL"}]
}

# Source of a net through buffers and inverters: a port name, a flop or "".
proc source_of { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
      return [list flop $inst]
    }
    set next {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend next $iterm
      }
    }
    if { [[$inst getMaster] findMTerm GCLK] != "NULL" } {
      set next [list [$inst findITerm CLK]]
    }
    if { [llength $next] != 1 } {
      return {}
    }
    set net [[lindex $next 0] getNet]
  }
  return {}
}

proc clock_domain { inst } {
  set source [source_of [[$inst findITerm CLK] getNet]]
  return [expr {[lindex $source 0] == "port" ? [lindex $source 1] : "?"}]
}

# Synchronizers are the instances of the wrapper modules, found by their
# module names in the hierarchical netlist, since the flat database keeps only
# the instance path. A generate scope keeps its dot in the flat names.
proc sync_wrapper_paths { netlist } {
  if { ![file isfile $netlist] } {
    utl::error FLW 191 "no synthesized netlist $netlist to find the synchronizers in"
  }
  set paths {}
  set stream [open $netlist]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^module \\([A-Za-z_0-9]+)\$[^.]+\.(\S+) } $line -> module path]
         && $module in $::sync_wrappers } {
      lappend paths [regsub -all {([^\]])\.} $path {\1/}]
    }
  }
  close $stream
  return $paths
}
set sync_paths [sync_wrapper_paths $::env(SYNTH_NETLIST)]
check { [llength $sync_paths] > 0 } "[llength $sync_paths] synchronizers in the netlist ($sync_paths)"

proc sync_wrapper_of { inst } {
  foreach path $::sync_paths {
    if { [string first "$path/" [$inst getName]] == 0 } {
      return $path
    }
  }
  return ""
}

# A first stage is a flip-flop of a synchronizer whose data comes from
# outside that synchronizer.
proc is_sync_first_stage { inst } {
  set wrapper [sync_wrapper_of $inst]
  if { $wrapper == "" } {
    return 0
  }
  set source [source_of [[$inst findITerm D] getNet]]
  return [expr {[lindex $source 0] != "flop" || [sync_wrapper_of [lindex $source 1]] != $wrapper}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [is_flop $inst] } {
    incr scan_flops
  }
}

# Scan inputs and outputs reached from a net through buffers and delay
# cells, which the port buffering and the hold repair may have put into a
# chain.
proc chain_loads { net out_term } {
  set found {}
  set reached 0
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [lsearch [$net getBTerms] $out_term] >= 0 } {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SCD" } {
        lappend found $inst
      } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]]
                 || [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $found $reached]
}

# Distance to a scan input from the flip-flop that drives it, over the
# flip-flop's drive (the number that ends its name), or zero for a buffered
# link
proc link_span { inst } {
  set scan_input [$inst findITerm SCD]
  set net [$scan_input getNet]
  if { $net == "NULL" } {
    return 0.0
  }
  lassign [$scan_input getAvgXY] found x y
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { ![[[$iterm getInst] getMaster] isSequential] } {
        return 0.0
      }
      lassign [$iterm getAvgXY] found driver_x driver_y
      set drive 1
      regexp {_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> drive
      return [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $::dbu / $drive}]
    }
  }
  return 0.0
}

set chained 0
set lengths {}
set longest_link 0.0
set longest_name ""
for { set index $scan_port_first } { $index < $scan_port_first + $scan_chain_count } { incr index } {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  set domains {}
  set length 0
  set last NULL
  set reached 0
  set forked 0
  while { $net != "NULL" && $length <= $scan_flops } {
    lassign [chain_loads $net $out_term] next reached
    if { [llength $next] > 1 } {
      set forked 1
    }
    if { $reached || [llength $next] != 1 } {
      break
    }
    set last [lindex $next 0]
    lappend domains [clock_domain $last]
    incr length
    set span [link_span $last]
    if { $span > $longest_link } {
      set longest_link $span
      set longest_name [$last getName]
    }
    set net [[$last findITerm Q] getNet]
  }
  incr chained $length
  lappend lengths $length
  set domains [lsort -unique $domains]
  check { $reached && !$forked && $length > 0 } \
    "chain $index: $length flip-flops from $scan_in_port\[$index\] to $scan_out_port\[$index\]"
  check { [llength $domains] == 1 && "?" ni $domains } "chain $index on one clock ($domains)"
  if { $last != "NULL" } {
    check { ![is_sync_first_stage $last] } "chain $index ends on [$last getName], no synchronizer first stage"
  }
  lappend chain_lengths([lindex $domains 0]) $length
}
check { $chained == $scan_flops } "$chained of $scan_flops scan flip-flops in chains"
# Links are held to the limit once the global route's repair has run.
if { $::env(CHECK_SCAN_LINKS) } {
  check { $longest_link <= $scan_link_max_length } [format \
    "longest scan link %.0f um for drive 1 (into %s), limit %.0f um" $longest_link $longest_name $scan_link_max_length]
} else {
  puts [format "NOTE  longest scan link %.0f um for drive 1 (into %s), not judged before global route" \
    $longest_link $longest_name]
}

foreach domain [array names chain_lengths] {
  set in_domain $chain_lengths($domain)
  if { [llength $in_domain] > 1 } {
    set spread [expr {[tcl::mathfunc::max {*}$in_domain] - [tcl::mathfunc::min {*}$in_domain]}]
    check { $spread <= 1 } "chains on $domain balanced ($in_domain)"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $passes passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
