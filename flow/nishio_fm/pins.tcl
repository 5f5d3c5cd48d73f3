# ==============================================================================
# pins.tcl : top ports by edge around the L
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set master [[ord::get_db] findMaster $partition_master]
set w [expr {double([$master getWidth]) / $dbu}]
set h [expr {double([$master getHeight]) / $dbu}]
set c $channel
set die_w [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_h [expr {double([[$block getDieArea] dy]) / $dbu}]

proc ports { patterns } {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# The placer of ports stops on a polygonal die, so every port is placed here,
# in name order at two tracks from the centre of its window.
set ver_layer  [$tech findLayer $pin_layer_ver]
set hor_layer  [$tech findLayer $pin_layer_hor]
set ver_pitch  [expr {double([$ver_layer getPitchX]) / $dbu}]
set hor_pitch  [expr {double([$hor_layer getPitchY]) / $dbu}]
set pin_width  [expr {double([$ver_layer getWidth]) / $dbu}]
set pin_length 0.72

proc place_ports { names side edge centre } {
  set vertical [expr {$side == "bottom"}]
  set pitch [expr {$vertical ? $::ver_pitch : $::hor_pitch}]
  set step [expr {$::pin_spacing_tracks * $pitch}]
  set first [expr {round(($centre - 0.5 * ([llength $names] - 1) * $step) / $pitch) * $pitch}]
  set index 0
  foreach name [lsort -dictionary $names] {
    set along [expr {$first + $index * $step}]
    switch $side {
      bottom { set location [list $along [expr {$edge + $::pin_length / 2.0}]] }
      left   { set location [list [expr {$edge + $::pin_length / 2.0}] $along] }
      right  { set location [list [expr {$edge - $::pin_length / 2.0}] $along] }
    }
    set size [expr {$vertical ? [list $::pin_width $::pin_length] : [list $::pin_length $::pin_width]}]
    place_pin -pin_name $name -layer [expr {$vertical ? $::pin_layer_ver : $::pin_layer_hor}] \
      -location $location -pin_size $size
    incr index
  }
}

set flashes [ports {fl_*}]

# ------------------------------------------------------------------------------
# Points, west end of the north strip
# ------------------------------------------------------------------------------

set points [ports {pt_*}]
place_ports $points left 0.0 [expr {2.0 * $h + 3.5 * $c}]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# Match results, clock and reset go down the channel between u_volume0 and
# u_volume3, the test ports just west of it, and the register port down the
# channel between u_volume3 and u_volume1.
# The chains of u_volume3 and u_volume1 and the register chain start and end
# just east of the register port, so that their wires climb the register
# channel and leave the match channel to the match buffer's bus.
set junction [ports {clk rst_n mr_*}]
set east_test {}
foreach index $east_scan_chains {
  lappend east_test "scan_in\[$index\]" "scan_out\[$index\]"
}
set test {}
foreach name [ports {scan_* test_mode}] {
  if { $name ni $east_test } {
    lappend test $name
  }
}
set register [ports {reg_*}]
set step [expr {$pin_spacing_tracks * $ver_pitch}]
place_ports $junction bottom 0.0 [expr {$w + 0.5 * $c}]
place_ports $test bottom 0.0 [expr {$w - 2.0 - 0.5 * [llength $test] * $step}]
place_ports $register bottom 0.0 [expr {2.0 * $w + 1.5 * $c}]
place_ports $east_test bottom 0.0 \
  [expr {2.0 * $w + 1.5 * $c + 0.5 * ([llength $register] + [llength $east_test]) * $step + 2.0}]

set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ni {POWER GROUND} && $name ni [concat $points $junction $test $east_test $register $flashes] } {
    lappend others $name
  }
}
if { [llength $others] > 0 } {
  utl::error FLW 211 "ports without an edge: $others"
}

# ------------------------------------------------------------------------------
# Flashes, the notch's west inner edge
# ------------------------------------------------------------------------------

place_ports [ports {fl_*}] right [expr {$die_w / 2.0}] [expr {0.75 * $die_h}]

write_db $::env(STAGE_OUTPUT)
