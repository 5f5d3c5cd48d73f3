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

# A trunk is a clock net that reaches no register clock pin, the same test
# that gave the trunks their rule in the clock tree stage.
set register_pins [all_registers -clock_pins]
if { [llength $register_pins] == 0 } {
  stop_with_error "no register clock pins, so the Liberty files do not match the design"
}
set leaf_nets {}
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net != "NULL" } {
    dict set leaf_nets $net 1
  }
}

set trunks {}
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  incr clock_nets
  if { ![dict exists $leaf_nets $net] } {
    lappend trunks $net
  }
}
puts "clock_trunk_audit: $clock_nets clock nets, [dict size $leaf_nets] leaf nets,\
  [llength $trunks] trunk nets"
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

# Each violation is {kind net length_dbu width_dbu layer x y}.
set violations {}
set layer_length [dict create]
set stub_count 0
set longest_stub 0
set report_lines {}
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
    lappend report_lines [format "%-60s %-12s %s" $name $rule_name "no wire"]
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
  lappend report_lines [format "%-60s %-12s %s %9.2f %s" $name $rule_name [join $lengths " "] \
    [expr {double($net_stub) / $dbu}] [expr {$net_faults > 0 ? "FAIL" : "ok"}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc describe { violation name_width } {
  lassign $violation kind name length width layer x y
  if { $layer == "-" } {
    return [format "%-26s %-*s" $kind $name_width $name]
  }
  set width_text [expr {$width > 0 ? [um $width] : "-"}]
  return [format "%-26s %-*s %10s %8s  %-16s (%s, %s)" $kind $name_width $name [um $length] \
    $width_text $layer [um $x] [um $y]]
}

set stream [open $report_file w]
puts $stream "Clock trunk audit of [$block getName] from $db_file"
puts $stream "Trunk layers $trunk_layer_names, stub limit [um $stub_limit] um"
puts $stream ""
puts $stream [format "%-60s %-12s %9s %9s %9s %9s %9s %9s %s" net rule Metal1 Metal2 Metal3 Metal4 Metal5 stub result]
foreach line $report_lines {
  puts $stream $line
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
  foreach violation [lrange [lsort -integer -decreasing -index 2 $violations] 0 19] {
    puts [describe $violation 50]
  }
  if { [llength $violations] > 20 } {
    puts "clock_trunk_audit: [expr {[llength $violations] - 20}] more in $report_file"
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
