# ==============================================================================
# trunk_route.tcl : clock trunks routed alone and held
# ==============================================================================

source $::env(FLOW_SCRIPTS)/clock_trunks.tcl

# The trunks by the test that gave them their rule in the clock tree stage
proc trunk_nets {} {
  return [clock_trunks::nets $::block]
}

proc special_count {} {
  set count 0
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      incr count
    }
  }
  return $count
}

# The router stops with DRT-0218 on the guides of a special net, so the
# guides of every net made special for a route are kept aside and put back
# after it.
proc set_guides_aside { nets } {
  set guides {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }
  return $guides
}

proc put_guides_back { guides } {
  foreach saved $guides {
    lassign $saved net layer via_layer x_min y_min x_max y_max congested to_term jumper
    set box [odb::new_Rect $x_min $y_min $x_max $y_max]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# ------------------------------------------------------------------------------
# Trunk route
# ------------------------------------------------------------------------------

# The router reads the dbWire of regular nets only and takes a special net as
# fixed metal made of its SWire boxes. Every other signal net is made special
# for this route, so the trunks alone are routed, and with the bottom layer
# at Metal4 they reach their Metal1 pins by via stacks only.
proc route_trunks_alone { trunks drc_report } {
  set is_trunk {}
  foreach net $trunks {
    dict set is_trunk $net 1
  }
  set held {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [dict exists $is_trunk $net] } {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  set guides [set_guides_aside $held]
  utl::report "trunk route: [llength $trunks] trunk nets, [llength $held] nets held\
    with [llength $guides] guides, [special_count] special nets"

  set_routing_layers -signal $::clock_trunk_layers -clock $::clock_trunk_layers
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $::droute_end_iteration \
    -verbose 1
  set markers [detailed_route_num_drvs]
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock $::clock_trunk_layers

  foreach net $held {
    $net clearSpecial
  }
  put_guides_back $guides
  set routed 0
  foreach net $trunks {
    if { [$net getWire] != "NULL" } {
      incr routed
    }
  }
  utl::report "trunk route: $routed of [llength $trunks] trunks routed, $markers markers,\
    [special_count] special nets"
  return $markers
}

# The router writes the access points it found to the database and reads them
# back in a later session, which then found none for the pins of the nets
# held special and stopped with DRT-0300. The trunk session takes all of them
# out before it writes its database, so the next route finds every pin afresh
# on every layer.
proc clear_access_points {} {
  set masters {}
  foreach inst [$::block getInsts] {
    set index [$inst getPinAccessIdx]
    if { $index >= 0 } {
      dict set masters [$inst getMaster] $index 1
      $inst setPinAccessIdx -1
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master indices} $masters {
    foreach index [dict keys $indices] {
      $master clearPinAccess $index
    }
  }
  set bterm_points 0
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr bterm_points
      }
    }
  }
  utl::report "access points cleared on [dict size $masters] masters and $bterm_points port points"
}

# ------------------------------------------------------------------------------
# Hold and release
# ------------------------------------------------------------------------------

# The path iterator leaves out the router's patches (RECT after a point), which
# fill out the minimum area of the Metal2 and Metal3 pads in a via stack, so
# they are read from the wire's own codes: PATH (0) gives the layer, X (4) and
# Y (5) the point and RECT (14) four offsets from it.
proc wire_patches { wire } {
  set patches {}
  set count [$wire length]
  for { set i 0 } { $i < $count } { incr i } {
    set value [$wire getData $i]
    switch [expr {[$wire getOpcode $i] & 0x1f}] {
      0 { set layer [odb::dbTechLayer_getTechLayer $::tech $value] }
      4 { set x $value }
      5 { set y $value }
      14 {
        lappend patches [list $layer \
          [expr {$x + $value}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
          [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
        incr i 3
      }
    }
  }
  return $patches
}

# Each trunk's wire is copied into SWire boxes and the net is made special,
# so that the router keeps clear of it and never rewrites it. Boxes on the
# trunk layers are widened by one minimum spacing on each side, so that other
# wires keep the rule's double spacing. The boxes are read before any
# extraction, which orders the wires and loses the patches. The router
# destroys the dbWire of every net when it writes its result, special nets
# included, so the wire is detached for the route and attached again at
# release.
proc trunk_boxes { trunks } {
  set trunk_layers [split $::clock_trunk_layers -]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes {}
  foreach net $trunks {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      utl::error FLW 191 "trunk [$net getName] has no wire to hold"
    }
    set net_boxes {}
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          lappend net_boxes [list $via [$point getX] [$point getY] NONE]
        } else {
          set layer [$path_shape cget -layer]
          set margin 0
          if { [lsearch -exact $trunk_layers [$layer getName]] >= 0 } {
            set margin [$layer getSpacing]
          }
          lappend net_boxes [list $layer \
            [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
            [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE]
        }
      }
    }
    foreach patch [wire_patches $wire] {
      lappend net_boxes [concat $patch STRIPE]
    }
    dict set boxes $net $net_boxes
  }
  return $boxes
}

proc hold_trunks { boxes } {
  set ::held_trunks {}
  set ::held_trunk_guides [set_guides_aside [dict keys $boxes]]
  set count 0
  dict for {net net_boxes} $boxes {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $net_boxes {
      odb::dbSBox_create $swire {*}$box
      incr count
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend ::held_trunks [list $net $wire $swire]
  }
  utl::report "held [llength $::held_trunks] trunks in $count boxes, [special_count] special nets"
}

proc release_trunks {} {
  foreach held $::held_trunks {
    lassign $held net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  put_guides_back $::held_trunk_guides
  set unrouted 0
  foreach held $::held_trunks {
    set net [lindex $held 0]
    if { [$net getWire] == "NULL" || [llength [$net getSWires]] > 0 } {
      incr unrouted
    }
  }
  if { $unrouted > 0 } {
    utl::error FLW 192 "$unrouted trunks lost their wire at release"
  }
  utl::report "released [llength $::held_trunks] trunks, [special_count] special nets"
  set ::held_trunks {}
}
