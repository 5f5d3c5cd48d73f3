# ============================================================================
# nishio_fm.common.sdc : top-level clocks, interfaces and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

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

set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ----------------------------------------------------------------------------

set crossing_bound 8.695

# The request crosses through bit_sync, and the held write, address and data
# words are sampled only once the synchronized request is seen. Every path
# from reg_clk to clk is kept within one core period, so the held words have
# settled two clk edges before they are sampled.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The done and idle flags cross through bit_sync, and the read data is taken
# into reg_rdata only after done is seen. Every path from clk to reg_clk is
# kept within one core period, far inside the two reg_clk cycles it has.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The two clocks have no phase relation, so a hold check from reg_clk to clk
# means nothing. The bound above covers the crossing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The two clocks have no phase relation, so a hold check from clk to reg_clk
# means nothing. The bound above covers the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets have no timing relation to any clock. A zero input delay on the
# clock of each only starts the paths that the bound below limits.
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# rst_n and reg_rst_n may change at any time, and reset_sync takes both edges
# through two flip-flops. Their wires to the first stage, and while test_mode
# bypasses the synchronizers to every reset pin, are kept within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# An asynchronous reset has no launching edge to hold against, so its hold
# and removal checks are cut and the bound above stands for it.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Interfaces on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Cluster points
set point_inputs [get_ports {pt_valid pt_data[*]}]
set_input_delay  {*}$core_clock -max $point_budget $point_inputs
set_input_delay  {*}$core_clock -min 0.0           $point_inputs
set_output_delay {*}$core_clock -max $point_budget [get_ports pt_ready]
set_output_delay {*}$core_clock -min 0.0           [get_ports pt_ready]

# Flash vectors
set flash_inputs [get_ports {fl_valid fl_data[*]}]
set_input_delay  {*}$core_clock -max $flash_budget $flash_inputs
set_input_delay  {*}$core_clock -min 0.0           $flash_inputs
set_output_delay {*}$core_clock -max $flash_budget [get_ports fl_ready]
set_output_delay {*}$core_clock -min 0.0           [get_ports fl_ready]

# Match results
set match_outputs [get_ports {mr_valid mr_data[*]}]
set_input_delay  {*}$core_clock -max $match_budget [get_ports mr_ready]
set_input_delay  {*}$core_clock -min 0.0           [get_ports mr_ready]
set_output_delay {*}$core_clock -max $match_budget $match_outputs
set_output_delay {*}$core_clock -min 0.0           $match_outputs

# Test ports
set mode_inputs  [get_ports {scan_en test_mode}]
set test_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                             scan_in[17] scan_in[18]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                             scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core_clock -max $mode_budget $mode_inputs
set_input_delay  {*}$core_clock -min 0.0          $mode_inputs
set_input_delay  {*}$core_clock -max $test_budget $test_inputs
set_input_delay  {*}$core_clock -min 0.0          $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0.0          $test_outputs

# ----------------------------------------------------------------------------
# Interfaces on reg_clk
# ----------------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay  {*}$register_clock -max $register_budget $register_inputs
set_input_delay  {*}$register_clock -min 0.0              $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0.0              $register_outputs

# Register scan chain
# The flow stitches the reg_clk flip-flops last, into chain 19 alone, so its
# ports are timed against reg_clk only.
set register_scan_input  [get_ports {scan_in[19]}]
set register_scan_output [get_ports {scan_out[19]}]
set_input_delay  {*}$register_clock -max $test_budget $register_scan_input
set_input_delay  {*}$register_clock -min 0.0          $register_scan_input
set_output_delay {*}$register_clock -max $test_budget $register_scan_output
set_output_delay {*}$register_clock -min 0.0          $register_scan_output
