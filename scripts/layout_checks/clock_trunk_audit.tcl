# ==============================================================================
# clock_trunk_audit.tcl : clock trunk layers, width and rule as routed
# ==============================================================================

proc stop_with_error { message } {
  puts "clock_trunk_audit: $message"
  puts "clock_trunk_audit: FAIL (error)"
  exit 1
}

proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name { STAGE_INPUT LIB_FILES } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    stop_with_error "$name is not set"
  }
}
set db_file $::env(STAGE_INPUT)
if { ![file isfile $db_file] } {
  stop_with_error "missing $db_file"
}
if { [info exists ::env(REPORT)] && $::env(REPORT) != "" } {
  set report_file $::env(REPORT)
} else {
  set report_file [file rootname $db_file]_clock_trunk_audit.rpt
}

# Register clock pins are told apart by their Liberty models, as in the flow.
foreach lib $::env(LIB_FILES) {
  if { ![file isfile $lib] } {
    stop_with_error "missing $lib"
  }
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
if { $block == "NULL" } {
  stop_with_error "no block in $db_file"
}
set tech [ord::get_db_tech]
set dbu  [$block getDefUnits]

# ------------------------------------------------------------------------------
# Trunk layers and stub limit
# ------------------------------------------------------------------------------

set trunk_layer_names {Metal4 Metal5}
set trunk_levels {}
foreach name $trunk_layer_names {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } {
    stop_with_error "no routing layer $name in the database"
  }
  set level [$layer getRoutingLevel]
  lappend trunk_levels $level
  set min_width($name)  [$layer getWidth]
  set min_spacing($name) [$layer getSpacing]
}
set lowest_trunk_level [tcl::mathfunc::min {*}$trunk_levels]

# Every clock cell pin is a Metal1 shape inside one row, and the via stack
# from it reaches Metal4 within a few tracks (Metal4 pitch 0.48 um, two
# tracks for a double-width line). A lower-layer run longer than one row
# height is therefore carrying the trunk and not reaching a pin.
set rows [$block getRows]
if { [llength $rows] == 0 } {
  stop_with_error "no rows to take the stub limit from"
}
set stub_limit [[[lindex $rows 0] getSite] getHeight]

puts "clock_trunk_audit: read $db_file ([$block getName], [llength [$block getNets]] nets)"
puts "clock_trunk_audit: trunk layers $trunk_layer_names, width at least twice the minimum,\
  lower-layer stubs up to [um $stub_limit] um at one pin"

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------

# A trunk is a clock net that drives a buffer, inverter or clock gate input,
# whether or not it also reaches a register clock pin: the one test of
# flow/scripts/clock_trunks.tcl, by which the clock tree stage gave the trunks
# their rule and the route stage routed them. The flow keeps every register
# off the trunks, so a register clock pin on a trunk is a fault of its own.
source [file join [file dirname [file normalize [info script]]] .. .. flow scripts clock_trunks.tcl]
set register_pins [all_registers -clock_pins]
if { [llength $register_pins] == 0 } {
  stop_with_error "no register clock pins, so the Liberty files do not match the design"
}
set leaf_nets {}
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net != "NULL" } {
    dict incr leaf_nets $net
  }
}

# Each violation is {kind net length_dbu width_dbu layer x y}.
set violations {}
set trunks {}
set clock_nets 0
set leaves 0
set other_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  incr clock_nets
  if { [clock_trunks::is_trunk $net] } {
    lappend trunks $net
    if { [dict exists $leaf_nets $net] } {
      lappend violations [list "register on trunk" [$net getName] 0 0 - 0 0]
    }
  } elseif { [dict exists $leaf_nets $net] } {
    incr leaves
  } else {
    lappend other_nets [$net getName]
  }
}
puts "clock_trunk_audit: $clock_nets clock nets, $leaves leaf nets,\
  [llength $trunks] trunk nets, [llength $other_nets] others (no register and no clock cell)"
if { [llength $trunks] == 0 } {
  stop_with_error "no trunk nets to audit"
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Each rule in use is checked once for double width and double spacing.
set rule_faults {}
proc check_rule { rule } {
  set name [$rule getName]
  if { [info exists ::rule_checked($name)] } {
    return $::rule_checked($name)
  }
  set faults 0
  foreach layer_name $::trunk_layer_names {
    set layer_rule [$rule getLayerRule [$::tech findLayer $layer_name]]
    if { $layer_rule == "NULL" } {
      lappend ::rule_faults "rule $name has no $layer_name width"
      incr faults
      continue
    }
    if { [$layer_rule getWidth] < 2 * $::min_width($layer_name) } {
      lappend ::rule_faults "rule $name: $layer_name width [um [$layer_rule getWidth]] um,\
        below [um [expr {2 * $::min_width($layer_name)}]] um"
      incr faults
    }
    if { [$layer_rule getSpacing] < 2 * $::min_spacing($layer_name) } {
      lappend ::rule_faults "rule $name: $layer_name spacing [um [$layer_rule getSpacing]] um,\
        below [um [expr {2 * $::min_spacing($layer_name)}]] um"
      incr faults
    }
  }
  set ::rule_checked($name) $faults
  return $faults
}

# ------------------------------------------------------------------------------
# Wire walk
# ------------------------------------------------------------------------------

proc find_node { key } {
  set root $key
  while { $::parent($root) ne $root } {
    set root $::parent($root)
  }
  while { $::parent($key) ne $root } {
    set next $::parent($key)
    set ::parent($key) $root
    set key $next
  }
  return $root
}

proc join_nodes { a b } {
  foreach key [list $a $b] {
    if { ![info exists ::parent($key)] } {
      set ::parent($key) $key
    }
  }
  set root_a [find_node $a]
  set root_b [find_node $b]
  if { $root_a ne $root_b } {
    set ::parent($root_a) $root_b
  }
}

set layer_length [dict create]
set stub_count 0
set longest_stub 0
set net_rows {}
set net_fault_count [dict create]
set trunk_segments {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

foreach net $trunks {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_name -
  set net_faults 0
  if { $rule == "NULL" } {
    lappend violations [list "no rule" $name 0 0 - 0 0]
    incr net_faults
  } else {
    set rule_name [$rule getName]
    if { [check_rule $rule] > 0 } {
      lappend violations [list "rule below double" $name 0 0 - 0 0]
      incr net_faults
    }
  }

  set wire [$net getWire]
  if { $wire == "NULL" } {
    lappend violations [list "no wire" $name 0 0 - 0 0]
    lappend net_rows [list $name $rule_name {} 0]
    dict set net_fault_count $name 1
    continue
  }

  # Segments on the trunk layers are measured one by one. Segments and vias
  # below them are joined into runs by their end points.
  array unset ::parent
  set net_length [dict create]
  set lower_segments {}
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if { $top < $lowest_trunk_level } {
          join_nodes "$x $y $bottom" "$x $y $top"
        }
      } else {
        set layer [$path_shape cget -layer]
        set layer_name [$layer getName]
        set level [$layer getRoutingLevel]
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        if { $length > 0 } {
          set width [expr {$next_x == $x ? [$shape getDX] : [$shape getDY]}]
          dict incr net_length $layer_name $length
          dict incr layer_length $layer_name $length
          set middle_x [expr {($x + $next_x) / 2}]
          set middle_y [expr {($y + $next_y) / 2}]
          if { [info exists min_width($layer_name)] } {
            lappend trunk_segments [list $name $layer_name $x $y $next_x $next_y $width \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if { $width < 2 * $min_width($layer_name) } {
              lappend violations [list "narrow" $name $length $width $layer_name $middle_x $middle_y]
              incr net_faults
            }
          } elseif { $level < $lowest_trunk_level } {
            join_nodes "$x $y $level" "$next_x $next_y $level"
            lappend lower_segments [list "$x $y $level" $length $layer_name]
          } else {
            lappend violations [list "off trunk layers" $name $length $width $layer_name $middle_x $middle_y]
            incr net_faults
          }
        }
      }
      set x $next_x
      set y $next_y
    }
  }

  # Runs below the trunk layers
  set run_length [dict create]
  set run_layers [dict create]
  foreach segment $lower_segments {
    lassign $segment key length layer_name
    set root [find_node $key]
    dict incr run_length $root $length
    dict set run_layers $root $layer_name 1
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set run_nodes [dict create]
  foreach key [array names ::parent] {
    dict lappend run_nodes [find_node $key] $key
  }
  set net_stub 0
  dict for {root length} $run_length {
    set touched 0
    lassign $root run_x run_y
    foreach box $pins {
      foreach key [dict get $run_nodes $root] {
        lassign $key node_x node_y
        if { $node_x >= [$box xMin] && $node_x <= [$box xMax]
             && $node_y >= [$box yMin] && $node_y <= [$box yMax] } {
          incr touched
          set run_x $node_x
          set run_y $node_y
          break
        }
      }
    }
    set layers [join [lsort [dict keys [dict get $run_layers $root]]] +]
    if { $touched == 0 } {
      lappend violations [list "lower run away from pins" $name $length 0 $layers $run_x $run_y]
      incr net_faults
    } elseif { $touched > 1 } {
      lappend violations [list "lower run from pin to pin" $name $length 0 $layers $run_x $run_y]
      incr net_faults
    } elseif { $length > $stub_limit } {
      lappend violations [list "stub over limit" $name $length 0 $layers $run_x $run_y]
      incr net_faults
    } else {
      incr stub_count
      set net_stub [expr {max($net_stub, $length)}]
      set longest_stub [expr {max($longest_stub, $length)}]
    }
  }

  set lengths {}
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set value [expr {[dict exists $net_length $layer_name] ? [dict get $net_length $layer_name] : 0}]
    lappend lengths [format %9.2f [expr {double($value) / $dbu}]]
  }
  lappend net_rows [list $name $rule_name $lengths $net_stub]
  dict set net_fault_count $name $net_faults
}

# ------------------------------------------------------------------------------
# Spacing of trunk segments
# ------------------------------------------------------------------------------

# Segments are binned on a 20 um grid, and each shape of another net or
# obstruction on a trunk layer is measured only against the segments in the
# bins within reach of it. Spacings beyond the reach are not resolved.
set spacing_start [clock milliseconds]
set bin_size [expr {20 * $dbu}]
set reach [expr {2 * $dbu}]
set beyond [expr {$reach + 1}]
array unset trunk_segment
array unset segment_bin
set segment_count [dict create]
foreach layer_name $trunk_layer_names {
  dict set segment_count $layer_name 0
}
set index 0
foreach entry $trunk_segments {
  lassign $entry name layer_name x y next_x next_y width x1 y1 x2 y2
  set trunk_segment($index) [list $name $layer_name $x1 $y1 $x2 $y2]
  set net_distance($index) $beyond
  set net_neighbour($index) -
  set obstruction_distance($index) $beyond
  set obstruction_neighbour($index) -
  dict incr segment_count $layer_name
  for { set bin_x [expr {$x1 / $bin_size}] } { $bin_x <= $x2 / $bin_size } { incr bin_x } {
    for { set bin_y [expr {$y1 / $bin_size}] } { $bin_y <= $y2 / $bin_size } { incr bin_y } {
      lappend segment_bin($layer_name,$bin_x,$bin_y) $index
    }
  }
  incr index
}

# A shape that covers more bins than there are segments on its layer, such as
# a partition's obstruction at the top, is measured against every segment.
proc measure { layer_name owner kind x1 y1 x2 y2 } {
  set count [dict get $::segment_count $layer_name]
  if { $count == 0 } {
    return
  }
  set reach $::reach
  set bin_x1 [expr {($x1 - $reach) / $::bin_size}]
  set bin_x2 [expr {($x2 + $reach) / $::bin_size}]
  set bin_y1 [expr {($y1 - $reach) / $::bin_size}]
  set bin_y2 [expr {($y2 + $reach) / $::bin_size}]
  set bins [expr {($bin_x2 - $bin_x1 + 1) * ($bin_y2 - $bin_y1 + 1)}]
  if { $bins > $count } {
    set candidates [array names ::trunk_segment]
  } else {
    set candidates {}
    for { set bin_x $bin_x1 } { $bin_x <= $bin_x2 } { incr bin_x } {
      for { set bin_y $bin_y1 } { $bin_y <= $bin_y2 } { incr bin_y } {
        if { [info exists ::segment_bin($layer_name,$bin_x,$bin_y)] } {
          lappend candidates {*}$::segment_bin($layer_name,$bin_x,$bin_y)
        }
      }
    }
  }
  foreach index $candidates {
    lassign $::trunk_segment($index) net segment_layer left bottom right top
    if { $segment_layer ne $layer_name || $net eq $owner } {
      continue
    }
    set dx [expr {max(0, $left - $x2, $x1 - $right)}]
    set dy [expr {max(0, $bottom - $y2, $y1 - $top)}]
    if { $dx > $reach || $dy > $reach } {
      continue
    }
    set distance [expr {round(hypot($dx, $dy))}]
    if { $kind eq "net" } {
      if { $distance < $::net_distance($index) } {
        set ::net_distance($index) $distance
        set ::net_neighbour($index) $owner
      }
    } elseif { $distance < $::obstruction_distance($index) } {
      set ::obstruction_distance($index) $distance
      set ::obstruction_neighbour($index) $owner
    }
  }
}

# Via shapes of the trunk layers, relative to the via origin
proc via_shapes { via } {
  if { ![info exists ::via_cache($via)] } {
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [lsearch -exact $::trunk_layer_names [$layer getName]] >= 0 } {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_cache($via) $shapes
  }
  return $::via_cache($via)
}

proc measure_via { via x y owner } {
  foreach shape [via_shapes $via] {
    lassign $shape layer_name x1 y1 x2 y2
    measure $layer_name $owner net [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
}

# Pins and obstructions of macros and cells. Shapes are placed by the
# orientation and then moved so that the master's outline lands on the
# instance's, which is how the placed location is defined.
proc master_shapes { master } {
  set key [$master getName]
  if { [info exists ::master_cache($key)] } {
    return $::master_cache($key)
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [dict exists $::segment_count [$layer getName]] } {
          lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [dict exists $::segment_count [$layer getName]] } {
      lappend shapes [list - [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::master_cache($key) $shapes
  return $shapes
}

proc orient_point { orient x y } {
  switch $orient {
    R0     { return [list $x $y] }
    R90    { return [list [expr {-$y}] $x] }
    R180   { return [list [expr {-$x}] [expr {-$y}]] }
    R270   { return [list $y [expr {-$x}]] }
    MY     { return [list [expr {-$x}] $y] }
    MX     { return [list $x [expr {-$y}]] }
    MYR90  { return [list [expr {-$y}] [expr {-$x}]] }
    MXR90  { return [list $y $x] }
  }
  stop_with_error "unknown orientation $orient"
}

proc orient_box { orient x1 y1 x2 y2 } {
  lassign [orient_point $orient $x1 $y1] ax ay
  lassign [orient_point $orient $x2 $y2] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

if { $index > 0 } {
  # Routed wires and their vias
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set owner [$net getName]
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          measure_via $via [$point getX] [$point getY] $owner
          continue
        }
        set layer_name [[$path_shape cget -layer] getName]
        if { [dict exists $segment_count $layer_name] } {
          measure $layer_name $owner net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }

  # Special wires of the grid
  foreach net [$block getNets] {
    set owner [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          measure_via $via $x $y $owner
          continue
        }
        set layer_name [[$box getTechLayer] getName]
        if { [dict exists $segment_count $layer_name] } {
          measure $layer_name $owner net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Ports
  foreach bterm [$block getBTerms] {
    set owner [[$bterm getNet] getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [dict exists $segment_count [$layer getName]] } {
          measure [$layer getName] $owner net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Pins and obstructions of macros and cells
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set shapes [master_shapes $master]
    if { [llength $shapes] == 0 } {
      continue
    }
    set orient [$inst getOrient]
    set outline [orient_box $orient 0 0 [$master getWidth] [$master getHeight]]
    set placed [$inst getBBox]
    set offset_x [expr {[$placed xMin] - [lindex $outline 0]}]
    set offset_y [expr {[$placed yMin] - [lindex $outline 1]}]
    set inst_name [$inst getName]
    foreach shape $shapes {
      lassign $shape mterm_name layer_name x1 y1 x2 y2
      lassign [orient_box $orient $x1 $y1 $x2 $y2] x1 y1 x2 y2
      if { $mterm_name eq "-" } {
        set owner "obstruction of $inst_name"
        set kind obstruction
      } else {
        set iterm [$inst findITerm $mterm_name]
        set net [expr {$iterm == "NULL" ? "NULL" : [$iterm getNet]}]
        set owner [expr {$net == "NULL" ? "$inst_name/$mterm_name" : [$net getName]}]
        set kind net
      }
      measure $layer_name $owner $kind [expr {$x1 + $offset_x}] [expr {$y1 + $offset_y}] \
        [expr {$x2 + $offset_x}] [expr {$y2 + $offset_y}]
    }
  }

  # Routing obstructions of the block
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [dict exists $segment_count [$layer getName]] } {
      measure [$layer getName] "routing obstruction" obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# A segment closer to another net than the trunk rule's spacing fails.
# Obstructions are measured and reported but do not fail a segment.
set segment_rows {}
set close_segments 0
set nearest_spacing $beyond
set index 0
foreach entry $trunk_segments {
  lassign $entry name layer_name x y next_x next_y width
  set limit [expr {2 * $min_spacing($layer_name)}]
  set distance $net_distance($index)
  set neighbour $net_neighbour($index)
  if { $obstruction_distance($index) < $distance } {
    set distance $obstruction_distance($index)
    set neighbour $obstruction_neighbour($index)
  }
  set nearest_spacing [expr {min($nearest_spacing, $net_distance($index))}]
  set result ok
  if { $net_distance($index) < $limit } {
    set result FAIL
    incr close_segments
    dict incr net_fault_count $name
    lappend violations [list "spacing below double" $name \
      [expr {abs($next_x - $x) + abs($next_y - $y)}] $width $layer_name \
      [expr {($x + $next_x) / 2}] [expr {($y + $next_y) / 2}]]
  }
  set spacing_text [um $distance]
  if { $distance > $reach } {
    set spacing_text ">[um $reach]"
  }
  lappend segment_rows [format "%-60s %-7s %-22s %-22s %7s %8s  %-4s  %s" $name $layer_name \
    "([um $x], [um $y])" "([um $next_x], [um $next_y])" [um $width] $spacing_text $result $neighbour]
  incr index
}
set spacing_seconds [format %.1f [expr {([clock milliseconds] - $spacing_start) / 1000.0}]]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc describe { violation name_width } {
  lassign $violation kind name length width layer x y
  if { $layer == "-" } {
    return [format "%-26s %-*s" $kind $name_width $name]
  }
  set width_text -
  if { $width > 0 } {
    set width_text [um $width]
  }
  return [format "%-26s %-*s %10s %8s  %-16s (%s, %s)" $kind $name_width $name [um $length] \
    $width_text $layer [um $x] [um $y]]
}

set stream [open $report_file w]
puts $stream "Clock trunk audit of [$block getName] from $db_file"
puts $stream "Trunk layers $trunk_layer_names, stub limit [um $stub_limit] um"
puts $stream ""
puts $stream [format "%-60s %-12s %9s %9s %9s %9s %9s %9s %s" net rule Metal1 Metal2 Metal3 Metal4 Metal5 stub result]
foreach row $net_rows {
  lassign $row name rule_name lengths net_stub
  set result [expr {[dict get $net_fault_count $name] > 0 ? "FAIL" : "ok"}]
  if { [llength $lengths] == 0 } {
    puts $stream [format "%-60s %-12s %s %s" $name $rule_name "no wire" $result]
  } else {
    puts $stream [format "%-60s %-12s %s %9.2f %s" $name $rule_name [join $lengths " "] \
      [expr {double($net_stub) / $dbu}] $result]
  }
}
puts $stream ""
puts $stream "Trunk segments on $trunk_layer_names, spacing to the nearest shape of another net or\
  obstruction on the same layer (um), measured up to [um $reach] um"
puts $stream ""
puts $stream [format "%-60s %-7s %-22s %-22s %7s %8s  %-4s  %s" net layer from to width spacing result nearest]
foreach row $segment_rows {
  puts $stream $row
}
puts $stream ""
puts $stream "Clock nets that reach no register and drive no clock cell: [llength $other_nets]"
foreach name $other_nets {
  puts $stream "  $name"
}
puts $stream ""
foreach fault $rule_faults {
  puts $stream $fault
}
foreach violation $violations {
  puts $stream [describe $violation 60]
}
close $stream

puts "clock_trunk_audit: trunk length by layer (um):"
dict for {layer_name length} $layer_length {
  puts [format "  %-10s %12.2f" $layer_name [expr {double($length) / $dbu}]]
}
puts "clock_trunk_audit: $stub_count pin stubs below the trunk layers, longest [um $longest_stub] um"
set nearest_text [um $nearest_spacing]
if { $nearest_spacing > $reach } {
  set nearest_text "over [um $reach]"
}
puts "clock_trunk_audit: [llength $trunk_segments] trunk segments on $trunk_layer_names,\
  $close_segments closer than twice the minimum spacing to another net,\
  nearest $nearest_text um, measured in $spacing_seconds s"
foreach fault $rule_faults {
  puts "clock_trunk_audit: $fault"
}

# Worst offenders by length
set counts [dict create]
set failed_nets [dict create]
foreach violation $violations {
  dict incr counts [lindex $violation 0]
  dict set failed_nets [lindex $violation 1] 1
}
if { [llength $violations] > 0 } {
  puts [format "%-26s %-50s %10s %8s  %-16s %s" problem net length_um width_um layer at_um]
  foreach violation [lrange [lsort -integer -decreasing -index 2 $violations] 0 9] {
    puts [describe $violation 50]
  }
  if { [llength $violations] > 10 } {
    puts "clock_trunk_audit: [expr {[llength $violations] - 10}] more in $report_file"
  }
}
puts "clock_trunk_audit: report in $report_file"

if { [llength $violations] > 0 || [llength $rule_faults] > 0 } {
  set summary {}
  dict for {kind count} $counts {
    lappend summary "$count $kind"
  }
  puts "clock_trunk_audit: FAIL ([dict size $failed_nets] of [llength $trunks] trunk nets:\
    [join $summary {, }])"
  exit 1
}
puts "clock_trunk_audit: PASS"
exit 0
