# ==============================================================================
# cts.tcl : clock tree, timing repair and legal placement
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(GRADE_DIR)/grade.tcl
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# The platform's clock wire is four times as resistive as the trunk layers,
# which made the long branches 0.3 ns slower here than on their global routes
# and threw the balance off. The clock nets are estimated on the trunk layers.
set_wire_rc -clock -layers [split $clock_trunk_layers -]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root wire
# ------------------------------------------------------------------------------

# The pin cluster sits over a millimetre from the middle of the sinks, and the
# port alone drove that wire to 0.89 ns. A buffer at the pin and repeaters
# toward the middle of the sinks are placed before the tree is built, so that
# the tree builder balances every branch behind them. Repeaters added after
# the build sat on the macro branch only and left the ungated registers
# 0.39 ns early at the slow corner.
set clock_term [$block findBTerm $clock_port]
set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

# The buffer goes inside the core, away from the pin's own edge.
set die_box [$block getDieArea]
set edges [list \
  [expr {$pin_x - double([$die_box xMin]) / $dbu}] $clock_pin_buffer_inset 0 \
  [expr {double([$die_box xMax]) / $dbu - $pin_x}] -$clock_pin_buffer_inset 0 \
  [expr {$pin_y - double([$die_box yMin]) / $dbu}] 0 $clock_pin_buffer_inset \
  [expr {double([$die_box yMax]) / $dbu - $pin_y}] 0 -$clock_pin_buffer_inset]
set nearest {}
foreach {distance dx dy} $edges {
  if { $nearest == {} || $distance < [lindex $nearest 0] } {
    set nearest [list $distance $dx $dy]
  }
}
set pin_x [expr {$pin_x + [lindex $nearest 1]}]
set pin_y [expr {$pin_y + [lindex $nearest 2]}]

# At the top the partitions' pins leave the root net for branches of their
# own, and the root wire ends at the hub where the branches start.
if { [info exists partition_master] } {
  source $::env(FLOW_SCRIPTS)/partition_clock.tcl
  utl::report "[partition_clock::detach [$clock_term getNet]] partition clock pins detached"
  estimate_parasitics -placement
}

# Middle of the sinks
set sink_x 0.0
set sink_y 0.0
set sinks 0
set clock_loads [[$clock_term getNet] getITerms]
foreach iterm $clock_loads {
  lassign [$iterm getAvgXY] found x y
  set sink_x [expr {$sink_x + double($x) / $dbu}]
  set sink_y [expr {$sink_y + double($y) / $dbu}]
  incr sinks
}
set sink_x [expr {$sink_x / $sinks}]
set sink_y [expr {$sink_y / $sinks}]
if { [info exists clock_hub] } {
  lassign $clock_hub sink_x sink_y
}
set root_length [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]

insert_buffer -net [[$clock_term getNet] getName] -buffer_cell $clock_root_wire_buffer \
  -location [list $pin_x $pin_y] -buffer_name clock_pin_buffer
set root_net [[lindex $clock_loads 0] getNet]
$root_net setSigType CLOCK

# The tree builder puts its own root buffer at the middle of the sinks, so
# the last repeater stands one spacing short of it. The repeaters follow the
# wire away from the pin's edge first and then across, which keeps them in
# the channel at the top, clear of the partitions.
set repeaters [expr {int(ceil($root_length / $clock_root_wire_length)) - 1}]
set rise [expr {abs($sink_y - $pin_y)}]
set step_y [expr {$sink_y >= $pin_y ? 1.0 : -1.0}]
set step_x [expr {$sink_x >= $pin_x ? 1.0 : -1.0}]
for { set k 1 } { $k <= $repeaters } { incr k } {
  set along [expr {$root_length * $k / ($repeaters + 1)}]
  if { $along <= $rise } {
    set x $pin_x
    set y [expr {$pin_y + $step_y * $along}]
  } else {
    set x [expr {$pin_x + $step_x * ($along - $rise)}]
    set y $sink_y
  }
  insert_buffer -net [$root_net getName] -buffer_cell $clock_root_wire_buffer \
    -location [list $x $y] -buffer_name clock_root_repeater_$k
  set root_net [[lindex $clock_loads 0] getNet]
  $root_net setSigType CLOCK
}
utl::report [format "root wire of %.0f um to the middle of %d sinks, %d repeaters" \
  $root_length $sinks $repeaters]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The placer leaves a gate beside the logic of its enable, and the register
# bridge's access gate stood 455 um from the middle of its registers. The tree
# builder buffers below the gate only, so the weak gate drove that wire alone
# (0.54 ns of slew) and clocked those registers last of the chip. At the top a
# gate farther than its reach from the middle of its loads is moved there
# before the tree is built, and the enable wire takes the distance instead.
if { [info exists clock_gate_reach] } {
  set reach [expr {$clock_gate_reach * $dbu}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) || [$inst isFixed]
         || [$inst getGroup] != "NULL" } {
      continue
    }
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
      }
    }
    if { $loads == 0 } {
      continue
    }
    set x [expr {round($x / $loads)}]
    set y [expr {round($y / $loads)}]
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if { $distance > $reach } {
      $inst setLocation $x $y
      utl::report [format "%s moved %.0f um to the middle of its %d loads" \
        [$inst getName] [expr {$distance / $dbu}] $loads]
    }
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

repair_clock_inverters

# The tree is built without the tool's own rule, which stops the later timing
# repair (ODB-0445). The trunks get the grade's rule once the repairs are done.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder balances each SRAM against the registers with a chain of
# delay buffers of its own (0.77 ns in front of the flash and score store),
# which leaves the read paths short. The chains are taken out, so that the
# SRAMs are clocked early by their delay, and the offset is reported.
set delay_buffer_pattern *delaybuf_*
set sram_chain {}
set sram_drivers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend pins $iterm
    }
  }
  if { $pins == {} } {
    continue
  }

  # The pins can hang at different depths of one chain, so the walk starts
  # from each pin and the longest one is taken out.
  set removed {}
  foreach start $pins {
    set walk_net [$start getNet]
    set allowed $pins
    set walk {}
    set walk_nets [list $walk_net]
    while { 1 } {
      set driver ""
      set others 0
      foreach iterm [$walk_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        } elseif { [lsearch -exact $allowed $iterm] < 0 } {
          incr others
        }
      }
      if { $driver == "" || $others > 0 || ![string match $delay_buffer_pattern [$driver getName]] } {
        break
      }
      set input [$driver findITerm A]
      lappend walk $driver
      lappend allowed $input
      set walk_net [$input getNet]
      lappend walk_nets $walk_net
    }
    if { [llength $walk] > [llength $removed] } {
      set removed $walk
      set net $walk_net
      set chain_nets $walk_nets
    }
  }

  # The buffer next to the pins stays as their driver, because a leaf buffer
  # loaded with the macro's clock pins as well gave 0.233 ns at the slow corner.
  set kept [lindex $removed 0]
  if { $kept != "" } {
    lappend sram_drivers [$kept getName]
  }
  set removed [lrange $removed 1 end]
  if { $removed == {} } {
    continue
  }
  set pin_net [[$kept findITerm X] getNet]
  foreach iterm $pins {
    if { [lsearch -exact $chain_nets [$iterm getNet]] >= 0 } {
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  set kept_input [$kept findITerm A]
  $kept_input disconnect
  $kept_input connect $net
  foreach buffer $removed {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
  }
  utl::report "[$inst getName]: [llength $removed] delay buffers taken out of its clock"
  lappend sram_chain [$inst getName]
}

# ------------------------------------------------------------------------------
# Clock gate outputs
# ------------------------------------------------------------------------------

# Register clock pins on each net, counted for the gate outputs
proc register_clock_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" } {
      dict incr nets $net
    }
  }
  return $nets
}
set leaf_sinks [register_clock_nets]

# The gate cell is weak, so a gate left driving flip-flops over the budget
# gets a buffer of its own behind it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sinks [expr {[dict exists $leaf_sinks $net] ? [dict get $leaf_sinks $net] : 0}]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$load xMin])}]
    set y0 [expr {min($y0, [$load yMin])}]
    set x1 [expr {max($x1, [$load xMax])}]
    set y1 [expr {max($y1, [$load yMax])}]
  }
  set wire [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  if { $sinks > $cts_gate_max_sinks || ($sinks > 0 && $wire > $cts_gate_max_wire) } {
    insert_buffer -net [$net getName] -buffer_cell $cts_gate_buffer
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    incr gate_buffers
  }
}
utl::report "$gate_buffers clock gates buffered"

# ------------------------------------------------------------------------------
# Fanout limit
# ------------------------------------------------------------------------------

# The tree builder leaves up to 16 loads on the first buffer behind a clock
# gate, over Liberty's fanout limit of 8. Such a net's loads are split by
# place into groups, each behind a buffer of its own, so that every load of
# the net gains the same stage.
set split_master [[ord::get_db] findMaster $cts_root_buffer]
set split_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if { [llength $loads] <= $cts_max_fanout } {
    continue
  }
  set groups [expr {int(ceil(double([llength $loads]) / $cts_max_fanout))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -real -index 0 $loads]
  for { set k 0 } { $k < $groups } { incr k } {
    set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set name "clock_split_${split_nets}_$k"
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  incr split_nets
}
utl::report "$split_nets clock nets split for the fanout limit"

# ------------------------------------------------------------------------------
# Latency padding
# ------------------------------------------------------------------------------

# The top balances its registers against the partition pins by its own pads
# in the branches below.
if { ![info exists partition_master] } {
  source $::env(FLOW_SCRIPTS)/clock_padding.tcl
}

# ------------------------------------------------------------------------------
# Partition branches
# ------------------------------------------------------------------------------

if { [info exists partition_master] } {
  set_propagated_clock [all_clocks]
  partition_clock::build $root_net {*}$clock_hub
  partition_clock::balance $root_net
}

# ------------------------------------------------------------------------------
# Registers on branches
# ------------------------------------------------------------------------------

# The tree builder can hang a register straight on a branch net that also
# drives the next level's buffers. In run S7 the buffer of one such branch
# stood in the match channel 750 um north of its loads, since the spot they
# asked for lies under a partition, and it drove three leaf buffers and one
# register of the match buffer at the fence's west end over about 1,000 um:
# 0.29 ns at the register at slow and 0.21 ns at typical, against sign-off's
# 0.15 ns. The registers of every trunk (clock_trunks.tcl) get a leaf buffer
# of their own beside them, so that each register is a leaf like its
# neighbours and every trunk drives clock cells only.
set registers_on_trunks [clock_trunks::registers_on_trunks $block]
set branch_leaves 0
dict for {net pins} $registers_on_trunks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu}]
    set y [expr {$y + double($pin_y) / $dbu}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  insert_buffer -buffer_cell $cts_branch_leaf_buffer -load_pins $pins \
    -location [list $x $y] -buffer_name clock_branch_leaf_$branch_leaves
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  utl::report [format "%d registers on branch %s get a leaf buffer at (%.0f, %.0f) um" \
    [llength $pins] [$net getName] $x $y]
  incr branch_leaves
}
utl::report "$branch_leaves branch nets with registers given leaf buffers"
set left [dict size [clock_trunks::registers_on_trunks $block]]
if { $left > 0 } {
  utl::error FLW 220 "$left trunks still drive registers after the leaf buffers"
}

estimate_parasitics -placement

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
estimate_parasitics -placement

utl::report "after the tree"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which is known
# only now, so the flow SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $cts_setup_margin -repair_tns $cts_tns_end_percent \
  -verbose
repair_timing -hold -hold_margin $cts_hold_margin -verbose

detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if { $violations > 0 } {
  utl::error FLW 161 "$violations placement violations"
}

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Every trunk takes the rule. No trunk reaches a register clock pin (above),
# so the router, which calls a clock net a leaf when it reaches one, puts the
# same nets on the clock layers.
set trunks 0
foreach db_net [clock_trunks::nets $block] {
  assign_ndr -ndr $grade_clock_trunk_rule -net [$db_net getName]
  incr trunks
}
utl::report "$trunks clock trunk nets on $grade_clock_trunk_rule"

# New buffers join the supply nets by the grid's own connection rules
global_connect
report_design_area

write_db $::env(STAGE_OUTPUT)
