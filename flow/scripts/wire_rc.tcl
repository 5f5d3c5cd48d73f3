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
