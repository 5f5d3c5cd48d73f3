// ============================================================================
// result_mux.v : outbound bus for match words and register responses
// ============================================================================
module result_mux (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    input  wire        response_valid,
    input  wire [31:0] response_data,

    input  wire        match_load,
    input  wire [31:0] match_word,
    output wire        match_free,

    output reg         result_valid,
    output reg         result_kind,
    output reg  [31:0] result_data,
    input  wire        result_ready
);

    reg        staging_valid;
    reg [31:0] staging_word;

    // A response is driven for one cycle whatever result_ready is, and
    // holds a waiting match word back by that cycle. The data register loads
    // every cycle, so result_ready reaches only the two valid flops.
    wire send_match  = staging_valid && result_ready && !response_valid;
    wire staging_clk;

    assign match_free = !staging_valid;

    // The gate opens during reset, so the reset reaches the staging register
    // from any power-up state in simulation
    clock_gate u_staging_gate (
        .clk       (clk),
        .enable    (match_load || !reset_n),
        .test_mode (test_mode),
        .gated_clk (staging_clk)
    );

    always @(posedge staging_clk or negedge reset_n) begin
        if (!reset_n) begin
            staging_word <= 32'd0;
        end else begin
            staging_word <= match_word;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            staging_valid <= 1'b0;
            result_valid  <= 1'b0;
            result_kind   <= 1'b0;
            result_data   <= 32'd0;
        end else begin
            staging_valid <= match_load || (staging_valid && !send_match);
            result_valid  <= response_valid || send_match;
            result_kind   <= response_valid;
            result_data   <= response_valid ? response_data : staging_word;
        end
    end

endmodule
