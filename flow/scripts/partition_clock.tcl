# ==============================================================================
# partition_clock.tcl : partition clock branches and the register clock trunk
# ==============================================================================

# The tree builder reached the partitions' clock pins through its own tree,
# 2.3 to 2.4 ns late at the slow corner and with 0.77 ns of slew over the last
# millimetre, and then delayed every register of the top to match. Each
# partition pin gets a repeated branch from the hub instead, the branches are
# padded to the slowest, and the registers' tree is padded so that its mean
# arrival meets the partitions' registers.

namespace eval partition_clock {
  variable branches {}
  variable serial 0
}

# A buffer placed in odb, its input on one net and its output on a new one
proc partition_clock::buffer { master name x y input_net } {
  variable serial
  set inst [odb::dbInst_create $::block $master "${name}_$serial"]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_${serial}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  incr serial
  return $output
}

# Partition pins leave the root net before the tree is built.
proc partition_clock::detach { root_net } {
  variable branches
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == $::partition_master } {
      lassign [$iterm getAvgXY] found x y
      $iterm disconnect
      lappend branches [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  return [llength $branches]
}

# A branch runs along the hub's channel first when the pin lies beside it,
# and up the hub's column first otherwise, with a repeater every spacing.
proc partition_clock::build { hub_net hub_x hub_y } {
  variable branches
  set master [[ord::get_db] findMaster $::clock_branch_buffer]
  set built {}
  foreach branch $branches {
    lassign $branch iterm pin_x pin_y
    set dx [expr {$pin_x - $hub_x}]
    set dy [expr {$pin_y - $hub_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set stages [expr {max(1, int(ceil($length / $::clock_root_wire_length)))}]
    set along_first [expr {abs($dy) < $::clock_branch_turn ? "x" : "y"}]
    set net $hub_net
    set name "partition_clock_[[$iterm getInst] getName]"
    set first_net ""
    for { set k 0 } { $k < $stages } { incr k } {
      set run [expr {$length * $k / $stages}]
      if { $along_first == "x" } {
        set first [expr {min($run, abs($dx))}]
        set x [expr {$hub_x + ($dx >= 0 ? 1 : -1) * $first}]
        set y [expr {$hub_y + ($dy >= 0 ? 1 : -1) * ($run - $first)}]
      } else {
        set first [expr {min($run, abs($dy))}]
        set y [expr {$hub_y + ($dy >= 0 ? 1 : -1) * $first}]
        set x [expr {$hub_x + ($dx >= 0 ? 1 : -1) * ($run - $first)}]
      }
      set net [buffer $master $name $x $y $net]
      if { $first_net == "" } {
        set first_net $net
      }
    }
    $iterm connect $net
    set first_inst [[lindex [$first_net getITerms] 0] getInst]
    foreach driver [$first_net getITerms] {
      if { [$driver isOutputSignal] } {
        set first_inst [$driver getInst]
      }
    }
    lappend built [list $iterm $name $first_net $first_inst]
    utl::report [format "%s: branch of %.0f um, %d repeaters" [[$iterm getInst] getName] $length $stages]
  }
  set branches $built
}

# A leaf net spread along a bus (the bridge's access registers over 708 um)
# reached 175 ps at its clock pins at the typical corner, and the tree builder
# hung the match buffer's clock gate and a queue's delay buffer, 1.1 mm
# apart, on one leaf. The loads of such a net are split along the longer side
# into groups no wider than the span, each behind a buffer of its own, and
# the net to the new buffers takes the trunk rule with the other trunks.
proc partition_clock::split_leaves {} {
  set master [[ord::get_db] findMaster $::clock_leaf_buffer]
  set span [expr {round($::clock_leaf_span * $::dbu)}]
  set split 0
  foreach net [$::block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads {}
    set driver ""
    set block_load 0
    set register_load 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
        if { [[[$iterm getInst] getMaster] isBlock] } {
          set block_load 1
        } elseif { [[[$iterm getInst] getMaster] isSequential] } {
          set register_load 1
        }
      }
    }

    # The root wire, the trunks and the branches keep their planned spacing.
    if { $driver == "" || $block_load || !$register_load || [llength $loads] < 2
         || [[[$driver getInst] getMaster] getName] in [list $::clock_root_wire_buffer $::clock_branch_buffer] } {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set extent [expr {max($dx, $dy)}]
    if { $extent <= $span } {
      continue
    }
    set groups [expr {int(ceil(double($extent) / $span))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lsort -integer -index $axis $loads]
    for { set k 0 } { $k * $size < [llength $loads] } { incr k } {
      set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set name "clock_leaf_split_${split}_$k"
      set inst [odb::dbInst_create $::block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set leaf [odb::dbNet_create $::block "${name}_net"]
      $leaf setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $leaf
    }
    incr split
  }
  utl::report "$split clock leaves split to a span of $::clock_leaf_span um"
}

# Arrival at the slow corner, midway between early and late, as the port
# budgets take it
proc partition_clock::arrivals {} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies] $::clock_port]
  set pins {}
  set flops {}
  dict for {pin corners} $latencies {
    if { ![dict exists $corners slow] } {
      continue
    }
    set value [expr {1e9 * [dict get $corners slow]}]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] isBlock] } {
      dict set pins [$inst getName] $value
    } else {
      lappend flops $value
    }
  }
  return [list $pins [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
}

# The tree builder balances each clock gate's tree against the ungated
# registers with chains of delay buffers, and split_leaves then adds a stage
# of its own to some of them. The registers of the bridge's read gate and the
# flash router's skid gate came out 0.23 ns after the top's mean, the latest
# of the chip. A delay buffer, or a split buffer with a single load, whose
# registers all lie more than half a pad after the mean is taken out, the
# latest first and one at a time. A leaf that carried two gates 390 um apart
# was split into one buffer each, which put both 0.17 ns after the mean.
proc partition_clock::trim_delays {} {
  estimate_parasitics -placement
  for { set round 0 } { $round < $::clock_trim_limit } { incr round } {
    set earliest {}
    set flops {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $::clock_port] {
      if { ![dict exists $corners slow] } {
        continue
      }
      set value [expr {1e9 * [dict get $corners slow]}]
      set iterm [sta::sta_to_db_pin $pin]
      if { [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      lappend flops $value
      set net [$iterm getNet]
      while { $net != "NULL" } {
        set driver ""
        foreach candidate [$net getITerms] {
          if { [$candidate isOutputSignal] } {
            set driver [$candidate getInst]
          }
        }
        if { $driver == "" } {
          break
        }
        set name [$driver getName]
        set removable [string match $::delay_buffer_pattern $name]
        if { [string match clock_leaf_split_* $name] } {
          set removable [expr {[llength [[[$driver findITerm X] getNet] getITerms]] == 2}]
        }
        if { $removable } {
          if { ![dict exists $earliest $name] || $value < [dict get $earliest $name] } {
            dict set earliest $name $value
          }
        }
        set input [$driver findITerm A]
        if { [[$driver getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
          set input [$driver findITerm CLK]
        }
        if { $input == "NULL" } {
          break
        }
        set net [$input getNet]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

    set latest ""
    set latest_value 0.0
    dict for {name value} $earliest {
      if { $value > $mean + $::clock_pad_delay / 2 && $value > $latest_value } {
        set latest $name
        set latest_value $value
      }
    }
    if { $latest == "" } {
      break
    }
    set buffer [$::block findInst $latest]
    set output [[$buffer findITerm X] getNet]
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    utl::report [format "%s taken out, its registers from %.3f ns against a mean of %.3f ns" \
      $latest $latest_value $mean]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
}

# The partition's mean register latency at the slow corner, from its own
# global-route report where the flow gives one, else from the settings
proc partition_clock::partition_latency {} {
  if { [info exists ::env(PARTITION_CLOCK_REPORT)] && [file exists $::env(PARTITION_CLOCK_REPORT)] } {
    set report [open $::env(PARTITION_CLOCK_REPORT)]
    set text [read $report]
    close $report
    if { ![regexp {latency +slow: flip-flops [0-9.]+ to [0-9.]+ ns, mean ([0-9.]+)} $text -> mean] } {
      utl::error FLW 163 "no slow-corner latency in $::env(PARTITION_CLOCK_REPORT)"
    }
    utl::report "partition registers at $mean ns from the pin, from $::env(PARTITION_CLOCK_REPORT)"
    return $mean
  }
  utl::report "partition registers at $::partition_clock_latency ns from the pin, from the settings"
  return $::partition_clock_latency
}

# One pad buffer beside the loads of the given instances, taking them over;
# returns the pad. A pad at the hub drove the wire to the registers' tree at
# 0.82 ns of slew, so it stands at the loads instead.
proc partition_clock::pad { net name moved } {
  set master [[ord::get_db] findMaster $::clock_pad_buffer]
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] in $moved } {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + double($load_x) / $::dbu}]
      set y [expr {$y + double($load_y) / $::dbu}]
    }
  }
  set count [llength $loads]
  set padded [buffer $master $name [expr {$x / $count}] [expr {$y / $count}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $padded
  }
  foreach iterm [$padded getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
}

# Branches are padded at the hub up to the slowest. The registers' tree, or
# else every branch, is padded until the top's register mean lies one
# partition latency after the branches, less the level's register offset
# (clock_register_offset), within half a pad.
proc partition_clock::balance { hub_net } {
  variable branches
  split_leaves
  trim_delays
  set latency [partition_latency]
  set offset [expr {[info exists ::clock_register_offset] ? $::clock_register_offset : 0.0}]

  # Balanced on the default clock wire, the long branch to u_volume1 came out
  # 0.39 ns early once routed, so the clock wires are estimated from here on
  # with the trunk layers' resistance and capacitance, as the global route's
  # parasitics see them.
  set_wire_rc -clock -layers $::clock_balance_layers
  set tolerance [expr {$::clock_pad_delay / 2}]
  set heads {}
  foreach branch $branches {
    lassign $branch iterm name first_net first_inst
    dict set heads [[$iterm getInst] getName] [$first_inst getName]
  }
  for { set round 0 } { $round < $::clock_pad_limit } { incr round } {
    lassign [arrivals] pins flop_mean
    set slowest [tcl::mathfunc::max {*}[dict values $pins]]
    set target [expr {$slowest + $latency - $offset}]
    utl::report [format "round %d: branches %s, registers' mean %.3f ns, target %.3f ns" \
      $round [join [lmap value [dict values $pins] {format %.3f $value}] /] $flop_mean $target]

    # Loads of the hub that are no branch head belong to the registers' tree.
    set registers {}
    foreach iterm [$hub_net getITerms] {
      set inst [[$iterm getInst] getName]
      if { ![$iterm isOutputSignal] && $inst ni [dict values $heads] } {
        lappend registers $inst
      }
    }

    set padded 0
    if { $flop_mean < $target - $tolerance } {
      pad $hub_net register_clock_pad $registers
      incr padded
    } elseif { $flop_mean > $target + $tolerance } {
      dict for {partition head} $heads {
        dict set heads $partition [pad $hub_net partition_clock_pad [list $head]]
      }
      incr padded
    }
    dict for {partition head} $heads {
      if { $slowest - [dict get $pins $partition] > $tolerance } {
        dict set heads $partition [pad $hub_net partition_clock_pad [list $head]]
        incr padded
      }
    }
    if { $padded == 0 } {
      break
    }
  }
  if { $round == $::clock_pad_limit } {
    utl::error FLW 162 "partition clock branches not balanced after $round rounds"
  }
  dict for {inst value} $pins {
    utl::report [format "%s clock pin at %.3f ns" $inst $value]
  }
  utl::report [format "top registers' mean at %.3f ns, %.3f ns after the slowest branch, in %d rounds" \
    $flop_mean [expr {$flop_mean - $slowest}] $round]
}

# ------------------------------------------------------------------------------
# Register clock trunk
# ------------------------------------------------------------------------------

# reg_clk enters at the foot of the register channel, over a millimetre from
# its registers, and the port alone drove that wire to 0.77 ns of slew. A
# buffer at the pin and repeaters up the channel's repeater lane and along the
# middle channel reach the middle of its sinks, where the tree builder puts
# its root. The repeaters are not of the tree builder's cells, so that it
# keeps the wire.
set register_term [$block findBTerm $register_clock_port]
set register_box [[lindex [$register_term getBPins] 0] getBBox]
set trunk_x [expr {double([$register_box xMin] + [$register_box xMax]) / 2 / $dbu}]
set trunk_y [expr {double([$register_box yMax]) / $dbu + $clock_pin_buffer_inset}]

set register_loads [[$register_term getNet] getITerms]
set sink_x 0.0
set sink_y 0.0
foreach iterm $register_loads {
  lassign [$iterm getAvgXY] found x y
  set sink_x [expr {$sink_x + double($x) / $dbu / [llength $register_loads]}]
  set sink_y [expr {$sink_y + double($y) / $dbu / [llength $register_loads]}]
}

# Buffers stand by their lower-left corner, centred on the lane.
set partition_cell [[ord::get_db] findMaster $partition_master]
set repeater_width [expr {double([[[ord::get_db] findMaster $clock_root_wire_buffer] getWidth]) / $dbu}]
set lane_x [expr {2.0 * [$partition_cell getWidth] / $dbu + 1.5 * $channel - $repeater_width / 2.0}]
set middle_y [expr {double([$partition_cell getHeight]) / $dbu + 1.5 * $channel}]
set corners [list $trunk_x $trunk_y  $lane_x $trunk_y  $lane_x $middle_y  $sink_x $middle_y]
set trunk_length 0.0
set legs {}
for { set k 0 } { $k + 3 < [llength $corners] } { incr k 2 } {
  lassign [lrange $corners $k [expr {$k + 3}]] x0 y0 x1 y1
  set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend legs [list $x0 $y0 $x1 $y1 $trunk_length $leg]
  set trunk_length [expr {$trunk_length + $leg}]
}

insert_buffer -net [[$register_term getNet] getName] -buffer_cell $clock_root_wire_buffer \
  -location [list $trunk_x $trunk_y] -buffer_name register_clock_pin_buffer
set trunk_net [[lindex $register_loads 0] getNet]
$trunk_net setSigType CLOCK

set repeaters [expr {int(ceil($trunk_length / $clock_root_wire_length)) - 1}]
for { set k 1 } { $k <= $repeaters } { incr k } {
  set along [expr {$trunk_length * $k / ($repeaters + 1)}]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1 start length
    if { $along <= $start + $length } {
      set f [expr {$length > 0 ? ($along - $start) / $length : 0.0}]
      set x [expr {$x0 + $f * ($x1 - $x0)}]
      set y [expr {$y0 + $f * ($y1 - $y0)}]
      break
    }
  }
  insert_buffer -net [$trunk_net getName] -buffer_cell $clock_root_wire_buffer \
    -location [list $x $y] -buffer_name register_clock_repeater_$k
  set trunk_net [[lindex $register_loads 0] getNet]
  $trunk_net setSigType CLOCK
}
utl::report [format "register clock trunk of %.0f um to (%.0f, %.0f), %d repeaters" \
  $trunk_length $sink_x $sink_y $repeaters]
