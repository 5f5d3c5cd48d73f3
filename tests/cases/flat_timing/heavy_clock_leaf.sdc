# ============================================================================
# heavy_clock_leaf.sdc : a clock leaf net loaded past the slew limit
# ============================================================================

# First flip-flop of the core clock by name whose leaf a buffer drives
set sinks [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    get_full_name $pin
}]
foreach sink [lsort $sinks] {
    set leaf [get_nets -of_objects [get_pins $sink]]
    set driver [get_pins -quiet -of_objects $leaf -filter "direction == output"]
    if {[llength $driver] && [get_property [get_cells -of_objects $driver] is_buffer]} break
}

# 1 pF on one leaf net gives a transition near 0.9 ns at the slow corner,
# far over the 0.5 ns limit.
set_load 1.0 $leaf
