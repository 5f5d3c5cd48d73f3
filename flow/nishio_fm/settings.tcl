# ==============================================================================
# settings.tcl : stage settings of the top level nishio_fm
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set partition_master   volume_matcher
set channel            40.0
set site_name          CoreSite
set signal_layer_min   Metal2
set signal_layer_max   Metal5

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Lower-left corner of each copy as x = a w + b c and y = d h + e c, from the
# partition's width w, height h and the channel c, with its orientation.
#                  a b d e
set partitions {
  u_volume0       {0 0 0 1} R0
  u_volume3       {1 1 0 1} MY
  u_volume1       {2 2 0 1} MY
  u_volume2       {0 0 1 2} R0
}
set macro_halo         0.0
set register_port_band 150.0
set repeater_lane_width 14.4
set row_min_width      14.0

# Output buffer of the match results, fenced beside its ports
set match_buffer_cells      {u_result_merge/mr_data* u_result_merge/mr_valid* \
                             u_result_merge/spare_* u_result_merge/u_spare_gate/*}
set match_buffer_half_width 300.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_hor      Metal3
set pin_layer_ver      Metal2
set pin_spacing_tracks 2
set east_scan_chains   {4 5 6 7 12 13 14 15 19}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set rail_width         0.44
set tm1_strap_width    2.0
set tm1_strap_pitch    20.0
set tm1_strap_offset   5.0
set tm2_strap_width    10.0
set tm2_strap_pitch    130.0
set tm2_strap_offset   30.0
set grid_layers        {Metal1 TopMetal1 TopMetal2}
set grid_pin_layer     TopMetal2
set feed_length        10.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count   4
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_port_buffer   sg13g2_buf_2
set scan_enable_port   scan_en
set scan_port_first    16
set scan_domains       {clk reg_clk}
set sync_first_stages  {*/stage1_n$* */stage1$*}
set scan_band_height   20.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.60

# Kept free of the global placer's cells: the south strip at the match
# channel's mouth, which holds the fenced match buffer, and the crossing of
# the middle channel with the match channel between the partitions' pin
# clusters. With the placer's cells at 50% and 32% there, the global route
# detoured nets by several millimetres around them.
#                   name          x0      y0      x1      y1
set place_keepouts {match_mouth   1700.0  0.0     2000.0  45.0
                    junction      1650.0  1160.0  2000.0  1210.0}
set place_pad_global   0
set place_pad_detail   0

# ------------------------------------------------------------------------------
# Channel repeaters
# ------------------------------------------------------------------------------

# A climb of the whole row takes three repeaters 600 um apart. The run
# between two of them may lie on Metal2 from end to end, 120 um2 of metal:
# against a sg13g2_buf_4's gate (0.3146 um2) that is a ratio of 381, over the
# limit of 200, and no diode helps on Metal2 unless the router joins it below
# Metal3. In runs S3 to S5 such a run took all five antenna rounds, with a
# diode beside every repeater. A sg13g2_buf_8's gate (0.7254 um2) holds it at
# 165 without one, in about the room that a buf_4 and its diode took at the
# channels' mouths.
set channel_repeater_cell    sg13g2_buf_8
set channel_repeater_spacing 600.0
set channel_repeater_inset   5.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves too.
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_max_fanout       8
set cts_cluster_diameter 50
set cts_buffer_distance  100
# A register that the tree builder hangs on a trunk gets a leaf buffer of its
# own (flow/scripts/cts.tcl), so that every trunk drives clock cells only.
set cts_branch_leaf_buffer sg13g2_buf_8

# The core clock enters at the junction of the L, beside its sinks, and gets
# a buffer just inside the pin. The tree builder skips a net that one of its
# own buffer cells drives, so the root wire takes a cell outside its list.
set clock_port             clk
set clock_pin_buffer_inset 10.0
set clock_root_wire_length 600
set clock_root_wire_buffer sg13g2_buf_16

# The root wire ends at the hub where the channels cross, between u_volume0,
# u_volume3 and u_volume2 (w + c/2, h + 3c/2). A branch from it runs to each
# partition's clock pin with a repeater every root-wire spacing, along the
# channel when the pin lies within the turn distance of it.
set clock_hub              {1824.8 1186.4}
set clock_branch_buffer    sg13g2_buf_16
set clock_branch_turn      100.0

# Pads balance the branches and the registers' tree. A partition's registers
# are clocked this long after its pin at the slow corner, on average (run G2).
# A pad adds about 0.1 ns on the trunk layers' wire, so the balance takes half
# of 0.12 ns as its tolerance. At 0.08 the branches overtook each other in
# turn and never settled. The last register pad forks to the top region's
# tree and down the match channel, about 600 um, which a sg13g2_buf_2 drove
# at 0.565 ns of slew on the global route.
set clock_pad_buffer        sg13g2_buf_4
set clock_pad_delay         0.12
set clock_pad_limit         80
set clock_trim_limit        40
set partition_clock_latency 2.82
# The balance estimates the registers' tree on placement, and the global
# route puts it later than the branches. In run S7 the balance left the top's
# registers at a mean of 3.421 ns against a target of 3.418 ns, and its global
# route put them at 3.775 ns while the partition pins moved from 0.96-0.99 to
# 1.03-1.11 ns: 0.28 ns more on the registers. Flat timing then read a spread
# of 0.787 ns (limit 0.6) from the partitions' earliest registers at
# 3.171 ns to the register bridge at 3.958 ns. The target is taken that much
# earlier.
set clock_register_offset   0.28

# The register clock gets a trunk of the same buffers up the register
# channel's lane.
set register_clock_port     reg_clk

# Branches are balanced on the trunk layers' wire, and leaf nets wider than
# the span are split behind buffers of their own.
set clock_balance_layers    {Metal4 Metal5}
set clock_leaf_buffer       sg13g2_buf_8
set clock_leaf_span         250.0

# Trunks above the leaf level route on these layers under the grade's rule.
set clock_trunk_layers   Metal4-Metal5

set cts_setup_margin     0.2
set cts_tns_end_percent  100
set cts_hold_margin      0.1

# A clock gate is moved to the middle of its loads from farther than this
set clock_gate_reach     50.0

set cts_gate_max_sinks   5
set cts_gate_max_wire    50.0
set cts_gate_buffer      sg13g2_buf_4

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The register port's wires climb a 40 um channel between partitions that
# block every layer, so the top keeps every track. With the partition's
# adjustments of 0.65 and 0.5 the route did not converge, and with 0.25 on
# Metal2 and Metal3 the match buffer's clock leaf found no path (GRT-0183).
# With 0.1 and 0.05, two gcells at the partitions' pin corners stayed one
# track over after 50 rounds, where a pin 5 um inside an edge is reached.
set grt_layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# The timing view takes the mean capacitance, and the nets of the match
# buffer's mr_ready cone, packed in the south strip, extract at up to 1.5
# times it: in run S7 that path read +0.120 ns at the end of global route and
# -0.081 ns at sign-off. The repair keeps 0.25 ns in hand.
set grt_setup_margin      0.25
# Half a partition, in um, for legalizing buffers that the repairs put
# inside a partition's outline
set partition_legal_reach  {1000 700}

# The slew view's estimate came within 1.21 times the extracted slew on the
# 50 worst nets of run S5, so the repair keeps 1 - 0.9 / 1.21 of the limit in
# hand, which holds every pin to 0.9 ns (doc/constraints.rst).
set grt_slew_margin       26
set grt_cap_margin        0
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
# The channel repeaters' long runs into the register bridge left one antenna
# violation after the third round (46, 4, 2, 1 by round).
set antenna_droute_rounds  5

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The ECO repairs on extraction, so its margin covers only the new route's
# differences. Its buffers go onto their nets' routes first and may then move
# this far, in um, to a legal site.
set eco_slew_margin       10
set eco_max_displacement  {50 20}
