# ==============================================================================
# macros.tcl : the four partitions in their places around the channels
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set master [[ord::get_db] findMaster $partition_master]
set w [expr {double([$master getWidth]) / $dbu}]
set h [expr {double([$master getHeight]) / $dbu}]
set c $channel

set placed 0
foreach {name factors orient} $partitions {
  lassign $factors a b d e
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst getMaster] != $master } {
    utl::error FLW 201 "no $partition_master instance $name"
  }
  set x [expr {$a * $w + $b * $c}]
  set y [expr {$d * $h + $e * $c}]

  # The channels are exactly c wide, which is not a whole number of sites, so
  # the copies are placed in odb on the manufacturing grid alone.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  utl::report [format "%s at (%.2f, %.2f) %s" $name $x $y $orient]
  incr placed
}

set copies 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $master } {
    incr copies
  }
}
if { $copies != $placed } {
  utl::error FLW 202 "$copies copies of $partition_master, $placed placed"
}

# The channels hold the top's own cells up to the partition edges.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The global placer filled the two upright channels with the register
# bridge and the result merge, and their local wires overflowed the
# channels' global route by 3,819 across gcells that the partitions block.
# The register channel is closed to cells above its port cluster, so the
# bridge moves to the top region and the port wires are driven from the
# ends. The clock channel keeps its root-wire repeaters, so it gets a soft
# blockage, which keeps the global placer out and lets buffers in.
#
# The register port's wires still need repeaters up the channel, so a lane in
# its middle stays open under a soft blockage, where only the repairs and the
# clock trunk place buffers.
set register_column [expr {2.0 * $w + $c}]
set lane_west [expr {$register_column + 0.5 * ($c - $repeater_lane_width)}]
set lane_east [expr {$lane_west + $repeater_lane_width}]
set band_top  [expr {round(($c + $register_port_band) * $dbu)}]
set channel_top [expr {round(($c + $h) * $dbu)}]
foreach {west east} [list $register_column $lane_west $lane_east [expr {$register_column + $c}]] {
  odb::dbBlockage_create $block [expr {round($west * $dbu)}] $band_top \
    [expr {round($east * $dbu)}] $channel_top
}
set lane [odb::dbBlockage_create $block [expr {round($lane_west * $dbu)}] $band_top \
  [expr {round($lane_east * $dbu)}] $channel_top]
$lane setSoft
utl::report [format "register channel closed above %.2f um but for a lane at %.2f to %.2f um" \
  [expr {$c + $register_port_band}] $lane_west $lane_east]

set blockage [odb::dbBlockage_create $block \
  [expr {round($w * $dbu)}] [expr {round($c * $dbu)}] \
  [expr {round(($w + $c) * $dbu)}] [expr {round(($c + $h) * $dbu)}]]
$blockage setSoft
utl::report "clock channel under a soft blockage"

write_db $::env(STAGE_OUTPUT)
