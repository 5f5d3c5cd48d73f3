# ============================================================================
# volume_matcher.common.sdc : partition clock and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Outputs that run into the top's channels carry the wire of the worst copy
# at the top, from the extraction of run S5 (doc/constraints.rst, 3.3).
set_load 0.150 [get_ports {result_data[*] result_kind result_valid scan_out[*]}]
set_load 0.230 [get_ports {dist_flash_ready dist_point_ready}]
set_load 0.100 [get_ports dist_register_ready]

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Reset, driven by the top's reset synchronizer like a bus word
set_input_delay  {*}$core_clock -max $bus_input_budget [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0.0               [get_ports rst_n]

# Inbound bus
set inbound_inputs  [get_ports {dist_valid dist_kind[*] dist_data[*]}]
set inbound_outputs [get_ports {dist_point_ready dist_flash_ready dist_register_ready}]
set_input_delay  {*}$core_clock -max $bus_input_budget  $inbound_inputs
set_input_delay  {*}$core_clock -min 0.0                $inbound_inputs
set_output_delay {*}$core_clock -max $bus_output_budget $inbound_outputs
set_output_delay {*}$core_clock -min 0.0                $inbound_outputs

# Outbound bus
set outbound_outputs [get_ports {result_valid result_kind result_data[*]}]
set_input_delay  {*}$core_clock -max $bus_input_budget  [get_ports result_ready]
set_input_delay  {*}$core_clock -min 0.0                [get_ports result_ready]
set_output_delay {*}$core_clock -max $bus_output_budget $outbound_outputs
set_output_delay {*}$core_clock -min 0.0                $outbound_outputs

# Test ports
set mode_inputs  [get_ports {scan_en test_mode}]
set test_inputs  [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max $mode_budget $mode_inputs
set_input_delay  {*}$core_clock -min 0.0          $mode_inputs
set_input_delay  {*}$core_clock -max $test_budget $test_inputs
# The top reaches every scan input over at least 1.1 mm of buffered wire from
# its test ports, which takes over 0.2 ns at the fast corner, so the chains'
# first flip-flops are held against that rather than against a zero delay.
set test_hold_budget 0.2
set_input_delay  {*}$core_clock -min $test_hold_budget $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0.0          $test_outputs
