# ==============================================================================
# pin_map.tcl : port map of a level by edge and layer
# ==============================================================================

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um { value } {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Ports by bus
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
      set edge south
      set nearest [dict get $distances south]
      dict for {side distance} $distances {
        if { $distance < $nearest } {
          set edge $side
          set nearest $distance
        }
      }
      set along [expr {$edge == "south" || $edge == "north" ? $x : $y}]
      set key [list $bus $edge $layer [$bterm getSigType] [$bterm getIoType]]
      dict lappend buses $key $along
    }
  }
}

# Ports inside the die, such as the top's pins in the notch, are reported
# by their nearest edge of the bounding box.
puts [format "%-20s %-6s %-10s %-7s %-7s %5s %10s %10s" port edge layer type dir bits from_um to_um]
foreach key [lsort [dict keys $buses]] {
  lassign $key bus edge layer type direction
  set positions [lsort -integer [dict get $buses $key]]
  puts [format "%-20s %-6s %-10s %-7s %-7s %5d %10s %10s" $bus $edge $layer $type $direction \
    [llength $positions] [um [lindex $positions 0]] [um [lindex $positions end]]]
}
