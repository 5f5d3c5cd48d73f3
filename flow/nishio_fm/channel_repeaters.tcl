# ==============================================================================
# channel_repeaters.tcl : repeaters planned up the channels between partitions
# ==============================================================================

# A wire between the south strip and the middle channel must climb one of the
# channels between the lower partitions, but the repairs buffer it along a
# Steiner tree that runs straight through a partition. Their buffers were then
# legalized into the strips at either end, up to 1.8 mm from the wire, which
# was left to climb the channel undriven (1.41 ns of slew). Each such wire
# gets repeaters at the channel's centre line here, at its foot, its head and
# evenly between, so that every stage that the repairs see is a straight run
# through free rows.

set repeater_master [[ord::get_db] findMaster $channel_repeater_cell]
set repeater_half   [expr {[$repeater_master getWidth] / 2}]
set row_height      [[[lindex [$block getRows] 0] getSite] getHeight]
set spacing         [expr {round($channel_repeater_spacing * $dbu)}]
set inset           [expr {round($channel_repeater_inset * $dbu)}]

# ------------------------------------------------------------------------------
# Channels of the lower row
# ------------------------------------------------------------------------------

set lower {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $partition_master } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < round($channel * $dbu) * 2 } {
    lappend lower [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set lower [lsort -integer -index 0 $lower]
set row_bottom [lindex $lower 0 2]
set row_top    [lindex $lower 0 3]
set centres {}
for { set k 1 } { $k < [llength $lower] } { incr k } {
  lappend centres [expr {([lindex $lower [expr {$k - 1}] 1] + [lindex $lower $k 0]) / 2}]
}

proc channel_of { x } {
  set nearest ""
  foreach centre $::centres {
    if { $nearest == "" || abs($x - $centre) < abs($x - $nearest) } {
      set nearest $centre
    }
  }
  return $nearest
}

# ------------------------------------------------------------------------------
# Pins of a net
# ------------------------------------------------------------------------------

# Height along the channel, clamped to the partitions' row; a pin beside a
# partition's top edge counts as above it.
proc channel_height { y } {
  if { $y >= $::row_top - $::dbu } {
    return $::row_top
  }
  return [expr {max($y, $::row_bottom)}]
}

proc net_pins { net } {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isOutputSignal] } {
      set driver [list $iterm $x $y]
    } elseif { [$iterm isInputSignal] } {
      lappend loads [list $iterm $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { [$bterm getIoType] == "INPUT" } {
      set driver [list $bterm $x $y]
    } else {
      lappend loads [list $bterm $x $y]
    }
  }
  return [list $driver $loads]
}

# ------------------------------------------------------------------------------
# Repeater chains
# ------------------------------------------------------------------------------

set repeaters 0
set chains 0
set skipped {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  lassign [net_pins $net] driver loads
  if { $driver == {} || $loads == {} } {
    continue
  }

  # A pin deep inside the row stands in a channel and fixes it; otherwise the
  # channel with the shortest run from the driver to the loads is taken.
  lassign $driver driver_term driver_x driver_y
  set pins [concat [list $driver] $loads]
  set fixed {}
  set low  [channel_height $driver_y]
  set high $low
  foreach pin $pins {
    lassign $pin term x y
    set height [channel_height $y]
    set low  [expr {min($low, $height)}]
    set high [expr {max($high, $height)}]
    if { $y > $row_bottom + $spacing / 2 && $y < $row_top - $spacing / 2 } {
      lappend fixed [channel_of $x]
    }
  }
  if { $high - $low <= $spacing } {
    continue
  }
  set fixed [lsort -unique $fixed]
  if { [llength $fixed] > 1 } {
    lappend skipped [$net getName]
    continue
  }
  if { $fixed != {} } {
    set centre [lindex $fixed 0]
  } else {
    set best ""
    foreach candidate $centres {
      set run [expr {abs($driver_x - $candidate)}]
      foreach load $loads {
        set run [expr {$run + abs([lindex $load 1] - $candidate)}]
      }
      if { $best == "" || $run < $best } {
        set best $run
        set centre $candidate
      }
    }
  }

  # The chain runs from the driver's end of the climb to the far end, and
  # each load is taken over by the last repeater that it lies beyond.
  set start [channel_height $driver_y]
  set end   [expr {$start == $low ? $high : $low}]
  set step  [expr {$end > $start ? 1 : -1}]
  set far_loads {}
  foreach load $loads {
    lassign $load term x y
    if { $step * ([channel_height $y] - $start) > $spacing / 2 } {
      lappend far_loads $load
    }
  }
  if { $far_loads == {} || [lsearch -exact [lmap load $far_loads {[lindex $load 0] getObjectType}] dbBTerm] >= 0 } {
    lappend skipped [$net getName]
    continue
  }
  set foot [expr {$start == $row_bottom || $start == $row_top ? $start + $step * $inset : $start}]
  set head [expr {$end == $row_bottom || $end == $row_top ? $end - $step * $inset : $end}]
  set stages [expr {max(1, int(ceil(double(abs($head - $foot)) / $spacing)))}]

  # A climb that ends inside the row ends at its load, which needs no repeater.
  set last [expr {$head == $end ? $stages - 1 : $stages}]
  set input $net
  set chain {}
  for { set k 0 } { $k <= $last } { incr k } {
    set y [expr {$foot + ($head - $foot) * $k / $stages}]
    set name "channel_repeater_$repeaters"
    set inst [odb::dbInst_create $block $repeater_master $name]
    $inst setLocation [expr {$centre - $repeater_half}] [expr {$y - $y % $row_height}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output

    lappend chain [list $y $output]
    set input $output
    incr repeaters
  }
  foreach load $far_loads {
    lassign $load term x y
    set height [channel_height $y]
    set target ""
    foreach stage $chain {
      lassign $stage stage_y stage_net
      if { $step * ($height - $stage_y) >= 0 || $target == "" } {
        set target $stage_net
      }
    }
    $term disconnect
    $term connect $target
  }
  incr chains
}
utl::report "$chains wires climb the channels behind $repeaters repeaters"
if { $skipped != {} } {
  utl::report "left to the repairs: $skipped"
}
