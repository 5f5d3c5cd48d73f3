# ==============================================================================
# nishio_fm_rev2.tcl : revision 2 ECO binding of the top level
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

# Synthesis recodes the core state one hot, and the decode state is bit 2,
# the bit that forward_hit gates into decode_local.
set patch_inputs [dict create \
  core_decode      [list {u_register_bridge/core_state\[2\]$_DFF_PN0_} Q] \
  access_write     [list {u_register_bridge/forward_write$_DFF_P_} Q] \
  read_data_0_next [list {u_register_bridge/read_data\[0\]$_DFF_P_} D] \
  read_data_1_next [list {u_register_bridge/read_data\[1\]$_DFF_P_} D]]

foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set patch_inputs "access_address\[$bit\]" \
    [list "u_register_bridge/access_address\\\[$bit\\\]\$_DFF_P_" Q]
}

# ------------------------------------------------------------------------------
# Patch outputs: the pins that they take over
# ------------------------------------------------------------------------------

set patch_outputs [list \
  read_data_0_eco [list {u_register_bridge/read_data\[0\]$_DFF_P_} D] \
  read_data_1_eco [list {u_register_bridge/read_data\[1\]$_DFF_P_} D]]

set new_flops [dict create]
