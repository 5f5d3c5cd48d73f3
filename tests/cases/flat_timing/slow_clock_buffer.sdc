# ============================================================================
# slow_clock_buffer.sdc : one clock buffer delayed past the skew limit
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
set buffer [get_full_name [get_cells -of_objects $driver]]

# 1 ns more through the buffer moves its flip-flops 1 ns later than the rest,
# which no tree within the 0.6 ns skew limit can absorb.
set_assigned_delay -cell -from [get_pins $buffer/A] -to [get_pins $buffer/X] 1.0
