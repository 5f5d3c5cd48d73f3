// ============================================================================
// flash_score_store.v : flash buffers, score matrices and their arbitration
// ============================================================================
module flash_score_store (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    // flash words
    input  wire        flash_write_request,
    input  wire [6:0]  flash_write_address,
    input  wire [31:0] flash_write_data,
    output wire        flash_write_grant,

    // scores
    input  wire        score_valid,
    input  wire        score_matrix,
    input  wire [4:0]  score_cluster,
    input  wire [2:0]  score_flash,
    input  wire [23:0] score_code,
    output reg         score_lower_write,
    output reg         score_lower_matrix,

    // reads
    input  wire        prefetch_read_request,
    input  wire [6:0]  prefetch_read_address,
    output reg         prefetch_data_valid,
    input  wire        assignment_read_request,
    input  wire [8:0]  assignment_read_address,
    output wire        assignment_read_grant,
    output reg  [31:0] read_data,

    // matrix state
    input  wire        matrix_start,
    input  wire        matrix_start_index,
    input  wire [3:0]  matrix_start_flash_count,
    output reg  [31:0] cluster_mask0,
    output reg  [31:0] cluster_mask1,
    output reg  [3:0]  matrix_flash_count0,
    output reg  [3:0]  matrix_flash_count1
);

    // ------------------------------------------------------------------------
    // Port A: score words first, then flash words
    // ------------------------------------------------------------------------
    reg        write_enable;
    reg [8:0]  write_address;
    reg [31:0] write_data;
    reg [31:0] write_mask;

    reg        lower_pending;
    reg        lower_matrix;
    reg [6:0]  lower_address;
    reg [7:0]  lower_code;
    reg [1:0]  lower_lane;

    wire [8:0] upper_address_next = {score_matrix, 1'b1, score_cluster, score_flash[2:1]};
    // Lower score bytes sit at 0x100 to 0x17F, so only seven bits are held
    wire [6:0] lower_address_next = {score_matrix, score_cluster, score_flash[2]};
    wire [31:0] lower_mask = {{8{lower_lane == 2'd3}},
                              {8{lower_lane == 2'd2}},
                              {8{lower_lane == 2'd1}},
                              {8{lower_lane == 2'd0}}};

    assign flash_write_grant = flash_write_request && !score_valid && !lower_pending;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable       <= 1'b0;
            lower_pending      <= 1'b0;
            score_lower_write  <= 1'b0;
            score_lower_matrix <= 1'b0;
        end else begin
            write_enable       <= score_valid || lower_pending || flash_write_grant;
            lower_pending      <= score_valid;
            score_lower_write  <= lower_pending;
            score_lower_matrix <= lower_matrix;
        end
    end

    always @(posedge clk) begin
        if (score_valid) begin
            write_address <= upper_address_next;
            write_data    <= {score_code[23:8], score_code[23:8]};
            write_mask    <= score_flash[0] ? 32'hFFFF0000 : 32'h0000FFFF;
            lower_matrix  <= score_matrix;
            lower_address <= lower_address_next;
            lower_code    <= score_code[7:0];
            lower_lane    <= score_flash[1:0];
        end else if (lower_pending) begin
            write_address <= {2'b10, lower_address};
            write_data    <= {4{lower_code}};
            write_mask    <= lower_mask;
        end else if (flash_write_grant) begin
            write_address <= {2'b00, flash_write_address};
            write_data    <= flash_write_data;
            write_mask    <= 32'hFFFFFFFF;
        end
    end

    // ------------------------------------------------------------------------
    // Port B: prefetch reads first, then assignment reads
    // ------------------------------------------------------------------------
    reg       read_enable;
    reg [8:0] read_address;
    reg       prefetch_owner_1;
    reg       prefetch_owner_2;

    assign assignment_read_grant = assignment_read_request && !prefetch_read_request;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_enable         <= 1'b0;
            prefetch_owner_1    <= 1'b0;
            prefetch_owner_2    <= 1'b0;
            prefetch_data_valid <= 1'b0;
        end else begin
            read_enable         <= prefetch_read_request || assignment_read_request;
            prefetch_owner_1    <= prefetch_read_request;
            prefetch_owner_2    <= prefetch_owner_1;
            prefetch_data_valid <= prefetch_owner_2;
        end
    end

    always @(posedge clk) begin
        if (prefetch_read_request) begin
            read_address <= {2'b00, prefetch_read_address};
        end else if (assignment_read_request) begin
            read_address <= assignment_read_address;
        end
    end

    // ------------------------------------------------------------------------
    // Macro and capture
    // ------------------------------------------------------------------------
    wire [31:0] macro_read_data;

    sram_2p_512x32 u_sram (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_read_data)
    );

    always @(posedge clk) begin
        read_data <= macro_read_data;
    end

    // ------------------------------------------------------------------------
    // Present clusters and flash counts
    // ------------------------------------------------------------------------
    wire start0 = matrix_start && !matrix_start_index;
    wire start1 = matrix_start && matrix_start_index;
    wire [31:0] cluster_bit = 32'd1 << score_cluster;
    wire matrix0_clk;
    wire matrix1_clk;

    // Both gates open during reset, so the reset reaches the masks from any
    // power-up state in simulation
    clock_gate u_matrix0_gate (
        .clk       (clk),
        .enable    (start0 || (score_valid && !score_matrix) || !reset_n),
        .test_mode (test_mode),
        .gated_clk (matrix0_clk)
    );

    clock_gate u_matrix1_gate (
        .clk       (clk),
        .enable    (start1 || (score_valid && score_matrix) || !reset_n),
        .test_mode (test_mode),
        .gated_clk (matrix1_clk)
    );

    always @(posedge matrix0_clk or negedge reset_n) begin
        if (!reset_n) begin
            cluster_mask0       <= 32'd0;
            matrix_flash_count0 <= 4'd0;
        end else if (start0) begin
            cluster_mask0       <= 32'd0;
            matrix_flash_count0 <= matrix_start_flash_count;
        end else if (score_valid && !score_matrix) begin
            cluster_mask0 <= cluster_mask0 | cluster_bit;
        end
    end

    always @(posedge matrix1_clk or negedge reset_n) begin
        if (!reset_n) begin
            cluster_mask1       <= 32'd0;
            matrix_flash_count1 <= 4'd0;
        end else if (start1) begin
            cluster_mask1       <= 32'd0;
            matrix_flash_count1 <= matrix_start_flash_count;
        end else if (score_valid && score_matrix) begin
            cluster_mask1 <= cluster_mask1 | cluster_bit;
        end
    end

endmodule
