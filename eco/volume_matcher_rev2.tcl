# ==============================================================================
# volume_matcher_rev2.tcl : revision 2 ECO binding of the partition
# ==============================================================================

set eco_prefix            eco_rev2
set eco_tap_buffer        sg13g2_buf_2
set eco_tap_distance      100
set eco_max_displacement  40
set eco_slew_limit        1.0

# The new nets are repaired on the slew view with the margin that its worst
# ratio to extraction on S10 asks for (constraints, section 5.5).
set eco_repair_slew_margin 34

# ------------------------------------------------------------------------------
# Patch inputs: the net on each pin of the base layout
# ------------------------------------------------------------------------------

proc decoder_flop { name } {
  return [list "u_decoder/$name" Q]
}

proc decoder_bit { register bit suffix } {
  return [list "u_decoder/$register\\\[$bit\\\]\$$suffix" Q]
}

# Synthesis recodes the access state one hot, and the execute state is
# bit 1, the bit that register_address[11] gates into execute_local.
set patch_inputs [dict create \
  input_valid        [decoder_flop {input_valid$_DFF_PN0_}] \
  input_data_29      [decoder_bit input_data 29 _DFF_P_] \
  input_data_31      [decoder_bit input_data 31 _DFF_P_] \
  flash_kept_3       [decoder_bit flash_kept 3 _DFF_PN0_] \
  register_execute   [decoder_bit register_state 1 _DFF_PN0_] \
  register_write     [decoder_flop {table_access_write$_DFFE_PN0P_}] \
  table_write_enable [list {u_scoring/u_visibility_table/write_enable$_DFF_PN0_} Q] \
  sweep_active       [list {u_sequencer/point_read_enable$_DFFE_PN0P_} Q] \
  table_flag         [list flop {u_decoder/status_table_flag$_DFFE_PN0P_}] \
  beyond_next        [list {u_decoder/status_beyond\[0\]$_DFFE_PN0P_} D] \
  flash_next         [list {u_decoder/status_flash\[0\]$_DFFE_PN0P_} D] \
  decreasing_next    [list {u_decoder/status_decreasing\[0\]$_DFFE_PN0P_} D] \
  response_next      [list {u_decoder/response_data\[31\]$_DFF_PN0_} D]]

foreach bit {0 1} {
  dict set patch_inputs "input_kind\[$bit\]" [decoder_bit input_kind $bit _DFF_PN0_]
}
foreach bit {0 1 2 3 4} {
  dict set patch_inputs "point_cluster\[$bit\]" [decoder_bit input_data [expr {24 + $bit}] _DFF_P_]
  dict set patch_inputs "previous_cluster\[$bit\]" [decoder_bit previous_cluster $bit _DFFE_PN0P_]
}
foreach bit {0 1 2 3 4 5 6 7 8} {
  dict set patch_inputs "kept_count\[$bit\]" [decoder_bit kept_count $bit _DFFE_PN0P_]
}
foreach bit {0 1 2} {
  dict set patch_inputs "flash_word_index\[$bit\]" [decoder_bit flash_word_index $bit _DFFE_PN0P_]
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  dict set patch_inputs "register_address\[$bit\]" [decoder_bit register_address $bit _DFFE_PN0P_]
}

# ------------------------------------------------------------------------------
# Patch outputs: the pins that they take over
# ------------------------------------------------------------------------------

set patch_outputs [list \
  beyond_eco     [list {u_decoder/status_beyond\[0\]$_DFFE_PN0P_} D] \
  flash_eco      [list {u_decoder/status_flash\[0\]$_DFFE_PN0P_} D] \
  decreasing_eco [list {u_decoder/status_decreasing\[0\]$_DFFE_PN0P_} D] \
  response_eco   [list {u_decoder/response_data\[31\]$_DFF_PN0_} D]]

# ------------------------------------------------------------------------------
# New flip-flops
# ------------------------------------------------------------------------------

# The table flag is on the free-running tree, whose leaves are the register
# leaves of the partition clock.
set new_flops [dict create {u_decoder/status_table_flag$_DFFE_PN0P_} [dict create \
  master sg13g2_sdfrbpq_1 \
  d      table_flag_next \
  q      table_flag \
  reset  [list {u_decoder/status_beyond\[0\]$_DFFE_PN0P_} RESET_B] \
  leaves {clknet_leaf_*_net13054_regs}]]
