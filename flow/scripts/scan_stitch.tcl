# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock each
# ==============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

set band [expr {round($scan_band_height * $dbu)}]

set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# ------------------------------------------------------------------------------
# Clock domain of every scan flip-flop
# ------------------------------------------------------------------------------

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that clocks it.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] == $::env(CLOCK_GATE_CELL) } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

foreach domain $scan_domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters } {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if { ![info exists flops($domain)] } {
    utl::error FLW 131 "[$inst getName] is clocked by '$domain', which has no chain"
  }
  lappend flops($domain) $inst
}

# ------------------------------------------------------------------------------
# Chains by domain
# ------------------------------------------------------------------------------

# Each domain gets a share of the chains in proportion to its flip-flops, and
# at least one.
set total 0
foreach domain $scan_domains {
  incr total [llength $flops($domain)]
}
set assigned 0
foreach domain $scan_domains {
  set share($domain) [expr {max(1, round(double($scan_chain_count) * [llength $flops($domain)] / $total))}]
  incr assigned $share($domain)
}
set largest [lindex $scan_domains 0]
foreach domain $scan_domains {
  if { [llength $flops($domain)] > [llength $flops($largest)] } {
    set largest $domain
  }
}
incr share($largest) [expr {$scan_chain_count - $assigned}]

# Every chain starts and ends at the scan ports. The flip-flops are split
# into wedges around the ports, one a chain, and each wedge is walked outwards
# over its first half and back over its second, in bands of equal distance.
set port_x 0
set port_y 0
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string first "$scan_in_port\[" $name] == 0 || [string first "$scan_out_port\[" $name] == 0 } {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    incr port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr port_count
  }
}
set port_x [expr {double($port_x) / $port_count}]
set port_y [expr {double($port_y) / $port_count}]

proc polar { inst } {
  lassign [$inst getLocation] x y
  set dx [expr {$x - $::port_x}]
  set dy [expr {$y - $::port_y}]
  return [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $::band)}] $inst]
}

# Bands in the given direction of distance, alternating in angle.
proc walk { entries outward } {
  set result {}
  set bands [lsort -integer -unique [lmap entry $entries {lindex $entry 1}]]
  if { !$outward } {
    set bands [lreverse $bands]
  }
  set flip 0
  foreach band $bands {
    set members [lsearch -all -inline -integer -index 1 $entries $band]
    set members [lsort -real -index 0 [expr {$flip ? "-decreasing" : "-increasing"}] $members]
    foreach entry $members {
      lappend result [lindex $entry 2]
    }
    set flip [expr {!$flip}]
  }
  return $result
}

proc is_sync_first_stage { inst } {
  foreach pattern $::sync_first_stages {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

set chains {}
foreach domain $scan_domains {
  set wedges [lsort -real -index 0 [lmap inst $flops($domain) {polar $inst}]]
  set count [llength $wedges]
  for { set k 0 } { $k < $share($domain) } { incr k } {
    set first [expr {$k * $count / $share($domain)}]
    set last  [expr {($k + 1) * $count / $share($domain) - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set chain [concat [walk [lrange $wedges $first [expr {$middle - 1}]] 1] \
                      [walk [lrange $wedges $middle $last] 0]]

    # A chain never ends on a synchronizer's first stage, which would send a
    # possibly metastable value straight to the scan output.
    set end [expr {[llength $chain] - 1}]
    while { $end > 0 && [is_sync_first_stage [lindex $chain end]] } {
      set moved [lindex $chain end]
      set chain [linsert [lrange $chain 0 end-1] end-1 $moved]
      incr end -1
    }
    lappend chains [list $domain $chain]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 132 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A stitched scan port gets a port buffer like every other port, placed
# inside the core next to its pin and legalized by detailed placement.
set port_buffer_master [[ord::get_db] findMaster $scan_port_buffer]
if { $port_buffer_master == "NULL" } {
  utl::error FLW 134 "no cell $scan_port_buffer for the scan input buffers"
}
set core_box [$block getCoreArea]

proc place_port_buffer { name bterm } {
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$::core_box xMin]), [$::core_box xMax] - [$::port_buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$::core_box yMin]), [$::core_box yMax] - [$::port_buffer_master getHeight])}]
  set buffer [odb::dbInst_create $::block $::port_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_input_net { index } {
  set name "$::scan_in_port\[$index\]"
  set port_net [port_net $name]
  set buffer [place_port_buffer "scan_in_buffer_$index" [$::block findBTerm $name]]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $::block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $net
  return $net
}

set tie_cells [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set index $scan_port_first
foreach entry $chains {
  lassign $entry domain chain
  set net [scan_input_net $index]
  set position 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${index}_$position"]
      $q connect $net
    }
    incr position
  }

  # The RTL ties the scan output low, through the port buffer once placement
  # has added one, so the tie's load is moved to the chain's last Q.
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  set sink $out_term
  set tied [$out_term getNet]
  set driver [net_driver $tied]
  while { $driver != "NULL" && [[[$driver getInst] getMaster] getName] ni $tie_cells } {
    set buffer [$driver getInst]
    set sink [$buffer findITerm A]
    if { $sink == "NULL" } {
      utl::error FLW 133 "[$buffer getName] between $scan_out_port\[$index\] and its tie is no buffer"
    }
    set tied [$sink getNet]
    set driver [net_driver $tied]
  }
  $sink disconnect
  if { $sink == $out_term } {
    # No port buffer stood behind the tie, so the chain gets one of its own.
    set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    $out_term connect $out_net
    set buffer [place_port_buffer "scan_out_buffer_$index" $out_term]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
  } else {
    $sink connect $net
  }
  if { $driver != "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }

  utl::report [format "chain %d on %s: %d flip-flops, %s to %s" $index $domain \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

write_db $::env(STAGE_OUTPUT)
