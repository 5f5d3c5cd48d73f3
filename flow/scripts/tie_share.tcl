# ==============================================================================
# tie_share.tcl : placed loads share tie cells nearby
# ==============================================================================

# The floorplan gives every tied pin a tie cell of its own, which the global
# placer puts beside its load. Each kept tie takes the nearest loads within
# the limits below, and the ties left without a load are removed.

# A tie has no timing arc, so it is held to the drive of the weakest buffer.
# Liberty allows 8 loads, which bring up to 40 fF of RESET_B pins, and
# sg13g2_buf_1 reaches half the 1.0 ns limit at 72 fF. That leaves about
# 190 um of wire, or 25 um from the tie to each of the 7 other loads.
set tie_max_fanout   8
set tie_max_distance 25.0
set tie_distance     [expr {round($tie_max_distance * $dbu)}]

proc tie_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach tie_pair [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie_pair tie_name tie_port
  set tie_master [[ord::get_db] findMaster $tie_name]
  if { $tie_master == "NULL" } {
    utl::error FLW 136 "no tie cell $tie_name"
  }

  # Loads of single-load ties
  set loads {}
  array unset bucket
  set ties_before 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $tie_master } {
      continue
    }
    incr ties_before
    set net [[$inst findITerm $tie_port] getNet]
    if { $net == "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] != 1 } {
      continue
    }
    set sink [lindex $sinks 0]
    lassign [$sink getAvgXY] found x y
    if { !$found } {
      lassign [tie_center [$sink getInst]] x y
    }
    set index [llength $loads]
    lappend loads [list $x $y $sink $inst]
    lappend bucket([expr {$x / $tie_distance}],[expr {$y / $tie_distance}]) $index
  }

  # Greedy clusters from the lower left, nearest loads first
  set order {}
  for { set i 0 } { $i < [llength $loads] } { incr i } {
    lappend order [list $i {*}[lrange [lindex $loads $i] 0 1]]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
  array unset taken
  set kept 0
  set moved 0
  foreach entry $order {
    set seed [lindex $entry 0]
    if { [info exists taken($seed)] } {
      continue
    }
    set tie [lindex $loads $seed 3]
    set tie_net [[$tie findITerm $tie_port] getNet]
    lassign [tie_center $tie] cx cy
    set bx [expr {$cx / $tie_distance}]
    set by [expr {$cy / $tie_distance}]
    set candidates {}
    for { set i [expr {$bx - 1}] } { $i <= $bx + 1 } { incr i } {
      for { set j [expr {$by - 1}] } { $j <= $by + 1 } { incr j } {
        if { ![info exists bucket($i,$j)] } {
          continue
        }
        foreach index $bucket($i,$j) {
          if { $index == $seed || [info exists taken($index)] } {
            continue
          }
          lassign [lindex $loads $index] x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if { $distance <= $tie_distance } {
            lappend candidates [list $distance $index]
          }
        }
      }
    }
    set members [concat $seed [lmap candidate [lrange [lsort -integer -index 0 $candidates] \
      0 [expr {$tie_max_fanout - 2}]] {lindex $candidate 1}]]
    foreach index $members {
      set taken($index) 1
      set sink [lindex $loads $index 2]
      if { [$sink getNet] != $tie_net } {
        $sink disconnect
        $sink connect $tie_net
        incr moved
      }
    }
    incr kept
  }

  # Ties left without a load
  set removed 0
  foreach entry $loads {
    set tie [lindex $entry 3]
    set net [[$tie findITerm $tie_port] getNet]
    if { [llength [$net getITerms]] == 1 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::report [format "%s: %d ties, %d loads shared by %d ties, %d ties removed" \
    $tie_name $ties_before [llength $loads] $kept $removed]
}
