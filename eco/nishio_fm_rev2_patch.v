// ============================================================================
// nishio_fm_rev2_patch.v : revision 2 ID bits of the register bridge
// ============================================================================
module nishio_fm_rev2_patch (
    input  wire        core_decode,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire        read_data_0_next,
    input  wire        read_data_1_next,
    output wire        read_data_0_eco,
    output wire        read_data_1_eco
);

    // ID bits 1:0 go from 01 to 10. An ID read is a local decode, since
    // address 0 hits no forwarded range.
    wire id_read = core_decode && !access_write && (access_address == 16'h0000);

    assign read_data_0_eco = read_data_0_next && !id_read;
    assign read_data_1_eco = read_data_1_next || id_read;

endmodule
