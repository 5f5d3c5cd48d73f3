# ==============================================================================
# partition_fence.tcl : match result buffer fenced beside its ports
# ==============================================================================

# mr_ready may reach only the final multiplexers of the two-word buffer, and
# its budget leaves no time for the climb to the top region. The buffer's
# registers, its clock gate, the cone of mr_ready and the match port buffers
# are fenced in the south strip beside the match ports, so the hop from the
# volume queues is a register-to-register path with the whole period.
#
# The global placer counts every placement blockage of the die into a
# region's fixed area and diverges (GPL-0304), so the fence is made once the
# cells are placed, they are moved into it, and the legalizer keeps them there.

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------

set members [dict create]
set front [list [[$block findBTerm mr_ready] getNet]]
while { $front != {} } {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [dict exists $members [$inst getName]] } {
        continue
      }
      dict set members [$inst getName] 1
      if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}

foreach bterm [$block getBTerms] {
  if { [string match mr_* [$bterm getName]] && [$bterm getIoType] == "OUTPUT" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set members [[$iterm getInst] getName] 1
      }
    }
  }
}

foreach inst [$block getInsts] {
  foreach pattern $match_buffer_cells {
    if { [string match $pattern [$inst getName]] } {
      dict set members [$inst getName] 1
    }
  }
}

# A gate whose every load lies in the fence joins it when at most one of its
# inputs is not yet seen there, since each such gate that stayed up took one
# more wire per bit down the clock channel, which then overflowed.
proc fence_inputs_outside { inst members } {
  set outside 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set seen 0
    foreach load [[$iterm getNet] getITerms] {
      if { [dict exists $members [[$load getInst] getName]] } {
        set seen 1
        break
      }
    }
    if { !$seen } {
      incr outside
    }
  }
  return $outside
}

set joined 1
while { $joined > 0 } {
  set joined 0
  dict for {name unused} $members {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver == "" || [dict exists $members [$driver getName]] || [$driver isFixed]
           || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] } {
        continue
      }
      set inside 1
      foreach output [$driver getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          foreach load [[$output getNet] getITerms] {
            if { $load != $output && ![dict exists $members [[$load getInst] getName]] } {
              set inside 0
            }
          }
          if { [llength [[$output getNet] getBTerms]] > 0 } {
            set inside 0
          }
        }
      }
      if { $inside && [fence_inputs_outside $driver $members] <= 1 } {
        dict set members [$driver getName] 1
        incr joined
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Fence
# ------------------------------------------------------------------------------

set partition_cell [[ord::get_db] findMaster $partition_master]
set centre [expr {double([$partition_cell getWidth]) / $dbu + 0.5 * $channel}]
set fence_x0 [expr {round(($centre - $match_buffer_half_width) * $dbu)}]
set fence_x1 [expr {round(($centre + $match_buffer_half_width) * $dbu)}]
set fence_y1 [expr {round($channel * $dbu)}]

set region [odb::dbRegion_create $block match_buffer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x0 0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region match_buffer]

# The members keep their order across the strip but are spread evenly over
# the whole fence, and each moves to the nearest row of it. Moved to the
# nearest point of the fence instead, they stood together at the match ports
# with the repair's buffers, 52% of the strip there, and run S6's detailed
# route stopped with 19 markers at that spot.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fenced {}
dict for {name unused} $members {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend fenced [list $x $inst]
}
set fenced [lsort -integer -index 0 $fenced]
set count [llength $fenced]
set rank 0
foreach entry $fenced {
  set inst [lindex $entry 1]
  $group addInst $inst
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {$fence_x0 + round(double($rank) / max(1, $count - 1) * ($fence_x1 - $fence_x0 - $width))}]
  incr rank
  set y [expr {min(max($y, 0), $fence_y1 - 2 * $row_height)}]
  $inst setLocation $x $y
}
if { [llength [$group getInsts]] == 0 } {
  utl::error FLW 204 "no cells of the match result buffer found"
}

# A clock gate of the fence goes to the middle of the span of the registers
# that it gates, where the tree builder puts the root of its tree. Spread by
# its rank like the rest, the spare words' gate (a drive-1 cell) stood 270 um
# east of its tree's root, and that wire gave the worst clock slew of run
# X9's global route, 0.411 ns against 0.5 ns.
foreach inst [$group getInsts] {
  if { ![string match *lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if { $gclk == "NULL" || [$gclk getNet] == "NULL" } {
    continue
  }
  set xs {}
  foreach load [[$gclk getNet] getITerms] {
    if { $load != $gclk } {
      lappend xs [lindex [[$load getInst] getLocation] 0]
    }
  }
  if { $xs == {} } {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set x [expr {min(max($x, $fence_x0), $fence_x1 - [[$inst getMaster] getWidth])}]
  lassign [$inst getLocation] unused y
  $inst setLocation $x $y
  utl::report [format "clock gate %s moved to the middle of its %d registers, x %.2f um" \
    [$inst getName] [llength $xs] [expr {double($x) / $dbu}]]
}
utl::report [format "match result buffer: %d cells fenced in the south strip from %.2f to %.2f um" \
  [llength [$group getInsts]] [expr {double($fence_x0) / $dbu}] [expr {double($fence_x1) / $dbu}]]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The placer left register port buffers up to 400 um along the south strip
# from their pins, under u_volume3, and their wires then crossed the partition
# where it has no routing room. Every port buffer is moved just inside its
# pin, so that the wire climbs the channel beside the port group.
set moved 0
set die_box [$block getDieArea]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] == "NULL" } {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { [$inst isFixed] || [[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4 } {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if { [$pin yMin] <= [$die_box yMin] } {
    set y [$die_box yMin]
  } elseif { [$pin xMin] <= [$die_box xMin] } {
    set x [$die_box xMin]
  } else {
    set x [expr {$x - $width}]
  }
  $inst setLocation $x $y
  incr moved
}
utl::report "$moved port buffers moved to their pins"
