# ============================================================================
# point_write_enable.ys : partition sources for the point write proof
# ============================================================================

# Units on the point store
read_verilog -sv reset_sync.v clock_gate.v sg13g2_slgcp_1.v
read_verilog -sv dist_decoder.v event_sequencer.v
chparam -set LIKELIHOOD_LANES 2 event_sequencer

# Internal state named by the invariants
expose dist_decoder/w:load_buffer dist_decoder/w:write_index dist_decoder/w:head_write
expose event_sequencer/w:sweep_active event_sequencer/w:active_parity event_sequencer/w:start_parity
expose event_sequencer/w:point_index event_sequencer/w:index_is_last
