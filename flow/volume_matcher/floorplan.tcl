# ==============================================================================
# floorplan.tcl : frozen partition outline and its start utilization
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# Ties are split before the buffers go, so that no tie is left driving a
# buffer tree.
repair_tie_fanout [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
repair_tie_fanout [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]

# Buffers from ABC are removed so that the cell count and area below are those
# of the logic alone, and the resizer rebuilds the trees after placement.
remove_buffers

# ------------------------------------------------------------------------------
# Area of cells and macros
# ------------------------------------------------------------------------------

set cell_area  0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
utl::report "cells $cell_count, cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is frozen, so the core is the die less its margins, which must
# come out in whole sites and rows.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if { $site != "NULL" } {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_width  [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]
set sites [expr {$core_width / $site_width}]
set rows  [expr {$core_height / $row_height}]
if { abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6 } {
  utl::error FLW 104 [format "core %.2f x %.2f um is not a whole number of sites and rows" \
    $core_width $core_height]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site $site_name

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "die %.2f x %.2f um (ratio %.4f), core %.2f x %.2f um, start utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $utilization]
if { abs($utilization - 100.0 * $start_utilization) > 1.0 } {
  utl::warn FLW 105 [format "start utilization %.2f%% is more than a point from %.0f%%" \
    $utilization [expr {100.0 * $start_utilization}]]
}

# ------------------------------------------------------------------------------
# Tracks and routing layers
# ------------------------------------------------------------------------------

# The platform's default tracks miss the cells' pin grid, so the lower layers
# get 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layer_min-$signal_layer_max

write_db $::env(STAGE_OUTPUT)
