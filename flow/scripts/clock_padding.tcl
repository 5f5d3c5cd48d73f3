# ==============================================================================
# clock_padding.tcl : latency padding of the partition's clock tree
# ==============================================================================

# The tree builder pads the branches in front of the clock gates with delay
# buffers, but it misjudges them: the gate with the deepest tree of its own
# got none and came out 0.2 ns early at the slow corner, and the flash count
# gate got nine and came out 0.32 ns late. Its padding is taken out, except
# the buffers left in front of the SRAMs, and the branches are padded again
# from the timed latencies, top-down, each to the latest register.
proc driver_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        set driver [$load getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    lappend chain $input
    set net [$input getNet]
  }
  return $chain
}

proc pin_latency { iterm } {
  set pin [sta::find_pin [$iterm getName]]
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $corners $::clock_port slow] } {
    return {}
  }
  return [expr {1e9 * [dict get $corners $::clock_port slow]}]
}

# The delay buffers are timed first, since each removal leaves the timing
# stale.
estimate_parasitics -placement
sta::worst_slack_cmd max
set removed_delay 0.0
set timed 0
set padding {}
foreach inst [$block getInsts] {
  if { ![string match $delay_buffer_pattern [$inst getName]]
       || [lsearch -exact $sram_drivers [$inst getName]] >= 0 } {
    continue
  }
  lappend padding $inst
  set output_time [pin_latency [$inst findITerm X]]
  set input_time [pin_latency [$inst findITerm A]]
  if { $output_time != {} && $input_time != {} } {
    set removed_delay [expr {$removed_delay + $output_time - $input_time}]
    incr timed
  }
}
foreach inst $padding {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}
set removed [llength $padding]
set pad_delay [expr {$timed > 0 ? $removed_delay / $timed : 0.11}]
utl::report [format "%d delay buffers of the tree builder taken out, %.3f ns each" \
  $removed $pad_delay]

# Each pass pads every tree pin and register clock pin by whole buffers,
# rounded to the nearest, to bring the latest register below it up to the
# latest one of the first pass. The pads are legalized before each timing,
# because spreading a chain over its row moved the latencies by up to 0.1 ns.
proc clock_latencies {} {
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $::clock_port] {
    set db_pin [sta::sta_to_db_pin $pin]
    if { ![[[$db_pin getInst] getMaster] isBlock] } {
      dict set found $db_pin [expr {1e9 * [dict get $corners slow]}]
    }
  }
  return $found
}

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
set pad_master [[ord::get_db] findMaster $cts_root_buffer]
set pads 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  detailed_placement
  set latencies [clock_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  if { $pass == 1 } {
    set target $latest
  }
  set below {}
  set depth {}
  dict for {db_pin latency} $latencies {
    set chain [linsert [driver_chain $db_pin] 0 $db_pin]
    for { set k 0 } { $k < [llength $chain] } { incr k } {
      set iterm [lindex $chain $k]
      if { ![dict exists $below $iterm] || [dict get $below $iterm] < $latency } {
        dict set below $iterm $latency
      }
      dict set depth $iterm [lrange $chain [expr {$k + 1}] end]
    }
  }
  set order [lsort -command { apply {{a b} {
    expr {[llength [dict get $::depth $a]] - [llength [dict get $::depth $b]]}
  }} } [dict keys $below]]
  set added {}
  foreach iterm $order {
    set gained 0.0
    foreach upper [dict get $depth $iterm] {
      if { [dict exists $added $upper] } {
        set gained [expr {$gained + [dict get $added $upper]}]
      }
    }
    set count [expr {int(round(($target - [dict get $below $iterm] - $gained) / $pad_delay))}]
    if { $count <= 0 } {
      continue
    }
    dict set added $iterm [expr {$count * $pad_delay}]
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    for { set k 0 } { $k < $count } { incr k } {
      set name "clock_pad_$pads"
      set buffer [odb::dbInst_create $block $pad_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      incr pads
    }
    $iterm disconnect
    $iterm connect $net
  }
  utl::report [format "padding pass %d: registers at %.3f to %.3f ns, %d pins padded" \
    $pass [tcl::mathfunc::min {*}[dict values $latencies]] $latest [dict size $added]]
}
detailed_placement
set latencies [dict values [clock_latencies]]
utl::report [format "%d pad buffers, registers at %.3f to %.3f ns" $pads \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
