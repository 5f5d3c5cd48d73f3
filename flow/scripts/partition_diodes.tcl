# ==============================================================================
# partition_diodes.tcl : antenna diodes at the partitions' edges
# ==============================================================================

# The partition's abstract carries no antenna areas, so the router's antenna
# check cannot see the gates behind its input pins, nor the partition's own
# drivers behind its outputs. A diode is placed at every partition input pin
# and beside every top gate that a partition output drives, before the route.
# The repairs of this stage buffer nets that cross a partition along a
# straight line, and a buffer deep inside a partition's outline lay beyond
# the legalizer's default reach (DPL-0036). Every legalization of the stage
# may move a cell by half a partition.
rename detailed_placement legalize_within_default
proc detailed_placement { args } {
  if { [lsearch $args -max_displacement] < 0 } {
    lappend args -max_displacement $::partition_legal_reach
  }
  legalize_within_default {*}$args
}

set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width  [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set gap [expr {round(1.0 * $dbu)}]

proc place_diode { net x y } {
  set name "partition_diode_$::diode_count"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

set diode_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $partition_master } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      # Just outside the pin's edge
      lassign [$iterm getAvgXY] found x y
      if { abs($y - [$box yMax]) < abs($y - [$box yMin]) } {
        set y [expr {[$box yMax] + $gap}]
      } else {
        set y [expr {[$box yMin] - $gap - $diode_height}]
      }
      place_diode $net [expr {$x - $diode_width / 2}] $y
    } else {
      foreach load [$net getITerms] {
        if { [$load getInst] == $inst || ![$load isInputSignal] } {
          continue
        }
        set load_box [[$load getInst] getBBox]
        place_diode $net [$load_box xMax] [$load_box yMin]
      }
    }
  }
}
utl::report "$diode_count antenna diodes at the partitions' pins and loads"

detailed_placement
global_connect
