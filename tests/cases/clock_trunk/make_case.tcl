# ==============================================================================
# make_case.tcl : small routed clock tree for the trunk audit
# ==============================================================================

# CASE is one of the names below, and OUTPUT the database to write.
set case   $::env(CASE)
set output $::env(OUTPUT)
set cases  {good metal3 narrow no_rule no_wire long_stub detour single_spacing
  neighbour_single neighbour_double strap_single branch_register dummy_load}
if { [lsearch -exact $cases $case] < 0 } {
  puts "make_case: unknown case $case, one of $cases"
  exit 1
}

# ------------------------------------------------------------------------------
# Kit views and netlist
# ------------------------------------------------------------------------------

set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef

file mkdir [file dirname $output]
set netlist [file rootname $output].v
# In the case branch_register a second register hangs on the trunk itself,
# as the tree builder can hang one on a branch that also drives the next
# level's buffers. In the case dummy_load the leaf also drives an inverter
# with its output open, as the tree builder's dummy loads do, which leaves it
# a leaf.
set branch_register {}
if { $case == "branch_register" } {
  set branch_register "\n  sg13g2_dfrbpq_1 branch_register (.CLK(trunk));"
} elseif { $case == "dummy_load" } {
  set branch_register "\n  sg13g2_inv_1 dummy_load (.A(leaf));"
}
set stream [open $netlist w]
puts $stream "module clock_trunk_case (clk);
  input clk;
  wire trunk;
  wire leaf;
  sg13g2_buf_8 root_buffer (.A(clk), .X(trunk));
  sg13g2_buf_8 leaf_buffer (.A(trunk), .X(leaf));
  sg13g2_dfrbpq_1 register (.CLK(leaf));$branch_register
endmodule"
close $stream
read_verilog $netlist
link_design clock_trunk_case

initialize_floorplan -die_area {0 0 120 40} -core_area {9.6 3.78 110.4 34.02} -site CoreSite

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
proc dbu { value } {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach { name x } { root_buffer 19.2 leaf_buffer 69.12 register 90.24 branch_register 45.12 dummy_load 84.0 } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu 3.78]
  $inst setPlacementStatus PLACED
}

set clock_term [$block findBTerm clk]
set clock_pin [odb::dbBPin_create $clock_term]
odb::dbBox_create $clock_pin [$tech findLayer Metal3] 0 [dbu 5.36] [dbu 0.4] [dbu 5.56]
$clock_pin setPlacementStatus PLACED

foreach name { clk trunk leaf } {
  [$block findNet $name] setSigType CLOCK
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Twice the kit's minimum width and spacing on the trunk layers
set spacing_factor [expr {$case == "single_spacing" ? 1 : 2}]
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name { Metal4 Metal5 } {
  set layer [$tech findLayer $layer_name]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [expr {2 * [$layer getWidth]}]
  $layer_rule setSpacing [expr {$spacing_factor * [$layer getSpacing]}]
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

proc tech_via { bottom top } {
  foreach via [$::tech getVias] {
    if { [[$via getBottomLayer] getName] == $bottom && [[$via getTopLayer] getName] == $top } {
      return $via
    }
  }
  error "no via from $bottom to $top"
}
set vias {}
foreach { bottom top } { Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 } {
  dict set vias $bottom,$top [tech_via $bottom $top]
  dict set vias $top,$bottom [dict get $vias $bottom,$top]
}

set levels {Metal1 Metal2 Metal3 Metal4 Metal5}

# A route is a list of points {layer x y}. Two points on one layer make a
# segment and two on one spot make a via stack, each written as a path of its
# own as the detailed router writes them. Trunk layers take the rule unless
# the case is narrow.
proc new_path { encoder layer_name use_rule } {
  set layer [$::tech findLayer $layer_name]
  set layer_rule [$::rule getLayerRule $layer]
  if { $use_rule && $layer_rule != "NULL" } {
    $encoder newPath $layer ROUTED $layer_rule
  } else {
    $encoder newPath $layer ROUTED
  }
}

proc route { net_name points use_rule } {
  route_branches $net_name [list $points] $use_rule
}

# A net with branches takes one route per branch, each starting at a point of
# an earlier one.
proc route_branches { net_name branches use_rule } {
  set wire [odb::dbWire_create [$::block findNet $net_name]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach points $branches {
    encode_points $encoder $points $use_rule
  }
  $encoder end
}

proc encode_points { encoder points use_rule } {
  lassign [lindex $points 0] layer x y
  foreach point [lrange $points 1 end] {
    lassign $point next_layer next_x next_y
    if { $next_layer == $layer } {
      new_path $encoder $layer $use_rule
      $encoder addPoint [dbu $x] [dbu $y]
      $encoder addPoint [dbu $next_x] [dbu $next_y]
    } else {
      set from [lsearch -exact $::levels $layer]
      set to [lsearch -exact $::levels $next_layer]
      set step [expr {$to > $from ? 1 : -1}]
      for { set level $from } { $level != $to } { incr level $step } {
        set bottom [lindex $::levels [expr {min($level, $level + $step)}]]
        set top [lindex $::levels [expr {max($level, $level + $step)}]]
        new_path $encoder $bottom $use_rule
        $encoder addPoint [dbu $x] [dbu $y]
        $encoder addTechVia [dict get $::vias $bottom,$top]
      }
    }
    lassign $point layer x y
  }
}

# ------------------------------------------------------------------------------
# Routes by case
# ------------------------------------------------------------------------------

# Pins: port on Metal3 at x 0 to 0.4, root buffer A at x 19.77 to 20.71 and
# X at 21.4 to 25.15, leaf buffer A at 69.69 to 70.63 and X at 71.32 to 75.07,
# register CLK at 96.69 to 97.23 and branch register CLK at 51.57 to 52.11,
# all about y 5.46.
set port_route {
  {Metal3 0.2 5.46} {Metal3 1.2 5.46} {Metal4 1.2 5.46} {Metal4 1.2 12.0}
  {Metal5 1.2 12.0} {Metal5 20.2 12.0} {Metal4 20.2 12.0} {Metal4 20.2 5.46}
  {Metal1 20.2 5.46}
}
set trunk_route {
  {Metal1 23.0 5.46} {Metal4 23.0 5.46} {Metal4 23.0 12.0} {Metal5 23.0 12.0}
  {Metal5 70.2 12.0} {Metal4 70.2 12.0} {Metal4 70.2 5.46} {Metal1 70.2 5.46}
}
set leaf_route {
  {Metal1 73.0 5.46} {Metal2 73.0 5.46} {Metal2 73.0 7.14} {Metal3 73.0 7.14}
  {Metal3 96.9 7.14} {Metal2 96.9 7.14} {Metal2 96.9 5.46} {Metal1 96.9 5.46}
}
set trunk_rule 1

switch $case {
  metal3 {
    set trunk_route {
      {Metal1 23.0 5.46} {Metal3 23.0 5.46} {Metal3 70.2 5.46} {Metal1 70.2 5.46}
    }
  }
  narrow {
    set trunk_rule 0
  }
  long_stub {
    set trunk_route {
      {Metal1 23.0 5.46} {Metal4 23.0 5.46} {Metal4 23.0 12.0} {Metal5 23.0 12.0}
      {Metal5 76.2 12.0} {Metal4 76.2 12.0} {Metal4 76.2 5.46} {Metal3 76.2 5.46}
      {Metal3 70.2 5.46} {Metal1 70.2 5.46}
    }
  }
  detour {
    set trunk_route {
      {Metal1 23.0 5.46} {Metal4 23.0 5.46} {Metal4 23.0 12.0} {Metal5 23.0 12.0}
      {Metal5 45.0 12.0} {Metal3 45.0 12.0} {Metal3 47.0 12.0} {Metal5 47.0 12.0}
      {Metal5 70.2 12.0} {Metal4 70.2 12.0} {Metal4 70.2 5.46} {Metal1 70.2 5.46}
    }
  }
}

route clk $port_route 1
if { $case == "branch_register" } {
  # The branch runs on Metal3 at the minimum width, without the rule, from
  # the root buffer past the branch register to the leaf buffer, as a net
  # that the flow took for a leaf was routed.
  route_branches trunk {
    {{Metal1 23.0 5.46} {Metal2 23.0 5.46} {Metal2 23.0 7.14} {Metal3 23.0 7.14}
     {Metal3 51.8 7.14} {Metal3 70.2 7.14} {Metal2 70.2 7.14} {Metal2 70.2 5.46}
     {Metal1 70.2 5.46}}
    {{Metal3 51.8 7.14} {Metal2 51.8 7.14} {Metal2 51.8 5.46} {Metal1 51.8 5.46}}
  } 0
} elseif { $case != "no_wire" } {
  route trunk $trunk_route $trunk_rule
}
route leaf $leaf_route 0

# A signal wire beside the trunk's Metal5 run, whose edge is at y 12.2, at
# the kit's minimum spacing (0.21 um) or at the rule's (0.42 um)
if { [string match neighbour_* $case] } {
  set neighbour_y [dict get {neighbour_single 12.51 neighbour_double 12.72} $case]
  odb::dbNet_create $block neighbour
  route neighbour [list [list Metal5 30.0 $neighbour_y] [list Metal5 60.0 $neighbour_y]] 0
}

# A ground strap of the grid beside the trunk's Metal5 run at the minimum
# spacing
if { $case == "strap_single" } {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
  set strap [odb::dbSWire_create $ground ROUTED]
  odb::dbSBox_create $strap [$tech findLayer Metal5] [dbu 40.0] [dbu 12.41] [dbu 50.0] [dbu 14.41] STRIPE
}

[$block findNet clk] setNonDefaultRule $rule
if { $case ni {no_rule branch_register} } {
  [$block findNet trunk] setNonDefaultRule $rule
}

write_db $output
puts "make_case: $case written to $output"
