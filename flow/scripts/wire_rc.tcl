# ==============================================================================
# wire_rc.tcl : wire and via RC of the flow's estimates
# ==============================================================================

# The level's table (flow/LEVEL/wire_rc.tcl) is written by
# scripts/rc_correlation/fit_rc.py from an extraction with the rules and cut
# resistance that sign-off reads. Sign-off takes the rules' nominal
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
# nominal resistance at both, so the estimates scale the same way.
#
# Two views are kept. The timing view takes the mean capacitance of all nets,
# which clock nets and most data nets come close to, and serves the clock
# tree, timing repair and every report. The slew view takes the capacitance
# of the nets of worst extracted slew, long wires between neighbours, and
# serves only the slew and capacitance repairs, which must see those wires as
# extraction will.
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/wire_rc.tcl

proc wire_rc { view } {
  set scales {slow 1.12 fast 0.88 typ 1.0}
  foreach corner $::env(CORNERS) {
    set scale [dict get $scales $corner]
    foreach {layer resistance maximum mean} $::wire_rc_layers {
      set capacitance [expr {($view == "slew" ? $maximum : $mean) * $scale}]
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $::wire_rc_vias {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    # Placement estimates take the lower signal layers, and the clock its
    # trunk layers.
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
  set ::wire_rc_view $view
}

wire_rc timing

# repair_design leaves the nets that its own fanout repair makes as they
# come. In run S7 a drive-1 buffer that it inserted at the top's global route
# kept eight loads of the scan enable over 930 um of guides at 1.19 ns on the
# slew view, right after a repair that reported nothing left, and that net
# then gave the routed top's worst extracted slew (1.058 ns). A second pass
# repairs the nets of the first; a third runs if any pin is still over the
# limit on the view.
proc repair_slews { label slew_margin cap_margin } {
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set over [sta::max_slew_violation_count]
    utl::report "$label: repair pass $pass leaves $over pins over the slew limit\
      on the $::wire_rc_view view"
    if { $pass >= 2 && $over == 0 } {
      break
    }
  }
}
