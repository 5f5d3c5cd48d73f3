// ============================================================================
// volume_matcher_rev2_patch.v : revision 2 logic added to the partition
// ============================================================================
module volume_matcher_rev2_patch (
    input  wire        input_valid,
    input  wire [1:0]  input_kind,
    input  wire        input_data_31,
    input  wire        input_data_29,
    input  wire [4:0]  point_cluster,
    input  wire [8:0]  kept_count,
    input  wire [4:0]  previous_cluster,
    input  wire [2:0]  flash_word_index,
    input  wire        flash_kept_3,
    input  wire        register_execute,
    input  wire        register_write,
    input  wire [11:0] register_address,
    input  wire        table_write_enable,
    input  wire        sweep_active,
    input  wire        table_flag,
    input  wire        beyond_next,
    input  wire        flash_next,
    input  wire        decreasing_next,
    input  wire        response_next,
    output wire        beyond_eco,
    output wire        flash_eco,
    output wire        decreasing_eco,
    output wire        response_eco,
    output wire        table_flag_next
);

    // Drops of the current input word
    wire point_word       = input_valid && (input_kind == 2'd0);
    wire flash_word       = input_valid && (input_kind == 2'd1);
    wire point_full       = kept_count[8];
    wire point_decreasing = (kept_count != 9'd0) && (point_cluster < previous_cluster);
    wire drop_beyond      = point_word && !input_data_29 && point_full;
    wire drop_decreasing  = point_word && !input_data_29 && !point_full && point_decreasing;
    wire flash_drop       = flash_word && (flash_word_index == 3'd0) && !input_data_31 && flash_kept_3;

    // STATUS access in its execute cycle
    wire status_access = register_execute && (register_address == 12'h801);
    wire status_clear  = status_access && register_write;
    wire status_read   = status_access && !register_write;

    // The old next state is 0 in the clearing cycle, so a drop there only
    // has to set bit 0.
    assign beyond_eco      = beyond_next || (status_clear && drop_beyond);
    assign flash_eco       = flash_next || (status_clear && flash_drop);
    assign decreasing_eco  = decreasing_next || (status_clear && drop_decreasing);
    assign response_eco    = response_next || (status_read && table_flag);
    assign table_flag_next = (table_write_enable && sweep_active) || (table_flag && !status_clear);

endmodule
