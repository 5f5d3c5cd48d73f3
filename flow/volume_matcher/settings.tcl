# ==============================================================================
# settings.tcl : stage settings of the partition volume_matcher
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is frozen. The ratio and utilization that sized it stay as the
# figures that the floorplan reports against.
set die_width          1804.80
set die_height         1126.44
set aspect_ratio       1.6
set start_utilization  0.52
set core_margin_x      4.80
set core_margin_y      3.78
set site_name          CoreSite
set signal_layer_min   Metal2
set signal_layer_max   Metal5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_halo         40.0
set row_min_width      14.0
set visibility_gap     20.0

set visibility_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set visibility_path    *visibility_table*
set visibility_west    *visibility_table/u_west/*
set visibility_orient  R0

set store_master       RM_IHPSG13_2P_512x32_c2_bm_bist
set point_store_path   *point_store*
set flash_store_path   *flash_score_store*
set store_orient       MX

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_edge           top
set pin_layer_hor      Metal3
set pin_layer_ver      Metal2
set pin_spacing_tracks 2
set pin_count          85

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set rail_width         0.44
set tm1_strap_width    5.0
set tm1_strap_pitch    60.0
set tm1_strap_offset   15.0
set sram_stripe_width  2.0
set sram_stripe_pitch  20.0
set sram_stripe_offset 4.0
set grid_layers        {Metal1 Metal5 TopMetal1}
set grid_pin_layer     TopMetal1

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count   4
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_port_buffer   sg13g2_buf_2
set scan_enable_port   scan_en
set scan_port_first    0
set scan_domains       {clk}
set sync_first_stages  {*/stage1_n$* */stage1$*}
set scan_band_height   20.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.60
set place_pad_global   0
set place_pad_detail   0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves too.
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_max_fanout       8
set cts_cluster_diameter 50

# On the trunk layers a buf_8 stage costs about 0.13 ns at the slow corner and
# 100 um of wire a few ps, so the branches are buffered every 200 um. That took
# 0.27 ns off the latest register at global route (run C8).
set cts_buffer_distance  200

# A register that the tree builder hangs on a trunk gets a leaf buffer of its
# own (flow/scripts/cts.tcl), so that every trunk drives clock cells only.
set cts_branch_leaf_buffer sg13g2_buf_8

# The root wire from the pin cluster to the middle of the sinks gets a buffer
# just inside the pin and repeaters at this spacing. The tree builder skips a
# net that one of its own buffer cells drives, so the root wire takes a cell
# outside its list.
set clock_port             clk
set clock_pin_buffer_inset 10.0
set clock_root_wire_length 300
set clock_root_wire_buffer sg13g2_buf_16

# Trunks above the leaf level route on these layers under the grade's rule.
set clock_trunk_layers   Metal4-Metal5

set cts_setup_margin     0.2
set cts_tns_end_percent  100
set cts_hold_margin      0.1

# A clock gate gets a buffer behind it beyond this many flip-flops or this
# much wire, to hold the leaf slew to its budget at the slow corner.
set cts_gate_max_sinks   5
set cts_gate_max_wire    50.0
set cts_gate_buffer      sg13g2_buf_4

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 is kept clear for pin access, which speeds the detailed router.
set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_setup_margin      0.0

# The slew view's estimate came within 1.22 times the extracted slew on the
# 50 worst nets of run S5, so the repair keeps 1 - 0.9 / 1.22 of the limit in
# hand (doc/constraints.rst). Long inputs under a macro's pin edge came out up
# to 2.25 times the estimate, so the nets into the macros keep more.
set grt_slew_margin       26
set grt_macro_slew_margin 60
set grt_cap_margin        10
set grt_hold_margin       0.1
set antenna_diode         sg13g2_antennanp
set antenna_iterations    5
set antenna_ratio_margin  10

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Plain fill only; the kit has no decap cell that keeps Metal1 clean.
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iteration   64
set antenna_droute_rounds  3
