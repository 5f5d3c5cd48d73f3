// ============================================================================
// assignment_unit.v : greedy flash to cluster assignment
// ============================================================================
module assignment_unit (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    // score matrices
    input  wire [1:0]  matrix_assigning,
    output reg         matrix_release,
    output reg         matrix_release_index,
    input  wire [31:0] cluster_mask0,
    input  wire [31:0] cluster_mask1,
    input  wire [3:0]  matrix_flash_count0,
    input  wire [3:0]  matrix_flash_count1,

    // score reads
    output wire        read_request,
    output wire [8:0]  read_address,
    input  wire        read_grant,
    input  wire [31:0] read_data,

    // result words
    input  wire        match_free,
    output wire        match_load,
    output wire [31:0] match_word
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_ROUND  = 3'd1;
    localparam [2:0] STATE_PICK   = 3'd2;
    localparam [2:0] STATE_READ   = 3'd3;
    localparam [2:0] STATE_DRAIN  = 3'd4;
    localparam [2:0] STATE_EMIT   = 3'd5;
    localparam [2:0] STATE_MARKER = 3'd6;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    reg [2:0] state;
    reg       assign_matrix;
    reg [4:0] event_tag;
    reg       tag_valid_1;
    reg       tag_valid_2;
    reg       tag_valid_3;
    reg       candidate_pending;

    // Round state, clocked only while the unit works
    reg [31:0] free_clusters;
    reg [7:0]  free_flashes;
    reg [3:0]  match_count;
    reg [31:0] round_remaining;
    reg [4:0]  current_cluster;
    reg [2:0]  read_word;

    reg [4:0]  tag_cluster_1;
    reg [4:0]  tag_cluster_2;
    reg [4:0]  tag_cluster_3;
    reg [2:0]  tag_word_1;
    reg [2:0]  tag_word_2;
    reg [2:0]  tag_word_3;

    reg [31:0] lower_hold;
    reg        candidate_valid;
    reg [23:0] candidate_code;
    reg [4:0]  candidate_cluster;
    reg [2:0]  candidate_flash;
    reg        best_valid;
    reg [23:0] best_code;
    reg [4:0]  best_cluster;
    reg [2:0]  best_flash;

    wire [31:0] start_mask        = assign_matrix ? cluster_mask1 : cluster_mask0;
    wire [3:0]  start_flash_count = assign_matrix ? matrix_flash_count1 : matrix_flash_count0;
    wire        start_event       = (state == STATE_IDLE) && matrix_assigning[assign_matrix];
    wire        pipeline_empty    = !tag_valid_1 && !tag_valid_2 && !tag_valid_3 && !candidate_pending;
    wire        emit_match        = (state == STATE_EMIT) && best_valid && match_free;
    wire        emit_marker       = (state == STATE_MARKER) && match_free;

    assign match_load = emit_match || emit_marker;
    assign match_word = (state == STATE_MARKER)
                      ? {3'b001, 5'd0, 3'd0, event_tag, 12'd0, match_count}
                      : {3'b000, best_cluster, best_flash, event_tag, best_code[23:8]};

    // ------------------------------------------------------------------------
    // Read address
    // ------------------------------------------------------------------------
    // Each cluster takes six reads: lower word 0, upper words 0 and 1, lower
    // word 1, upper words 2 and 3. A lower word is always read before the
    // two upper words that need its bytes.
    wire       lower_read  = (read_word == 3'd0) || (read_word == 3'd3);
    wire [1:0] upper_index = (read_word == 3'd1) ? 2'd0
                           : (read_word == 3'd2) ? 2'd1
                           : (read_word == 3'd4) ? 2'd2
                           :                       2'd3;

    assign read_request = (state == STATE_READ);
    assign read_address = lower_read
                        ? {2'b10, assign_matrix, current_cluster, (read_word == 3'd3)}
                        : {assign_matrix, 1'b1, current_cluster, upper_index};

    // Lowest remaining cluster
    wire [31:0] remaining_lowest  = round_remaining & (~round_remaining + 32'd1);
    wire [31:0] remaining_cleared = round_remaining & (round_remaining - 32'd1);
    wire [4:0]  lowest_cluster    = {|(remaining_lowest & 32'hFFFF0000),
                                     |(remaining_lowest & 32'hFF00FF00),
                                     |(remaining_lowest & 32'hF0F0F0F0),
                                     |(remaining_lowest & 32'hCCCCCCCC),
                                     |(remaining_lowest & 32'hAAAAAAAA)};

    // ------------------------------------------------------------------------
    // Compare, stage 1: the better of the two codes in an upper word
    // ------------------------------------------------------------------------
    wire       data_lower  = (tag_word_3 == 3'd0) || (tag_word_3 == 3'd3);
    wire [1:0] data_pair   = (tag_word_3 == 3'd1) ? 2'd0
                           : (tag_word_3 == 3'd2) ? 2'd1
                           : (tag_word_3 == 3'd4) ? 2'd2
                           :                        2'd3;
    wire [2:0] even_flash  = {data_pair, 1'b0};
    wire [2:0] odd_flash   = {data_pair, 1'b1};
    wire [7:0] even_lower  = data_pair[0] ? lower_hold[23:16] : lower_hold[7:0];
    wire [7:0] odd_lower   = data_pair[0] ? lower_hold[31:24] : lower_hold[15:8];
    wire [23:0] even_code  = {read_data[15:0], even_lower};
    wire [23:0] odd_code   = {read_data[31:16], odd_lower};
    wire       even_free   = free_flashes[even_flash];
    wire       odd_free    = free_flashes[odd_flash];
    wire       choose_odd  = odd_free && (!even_free || (odd_code < even_code));

    // ------------------------------------------------------------------------
    // Control sequence
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state                <= STATE_IDLE;
            assign_matrix        <= 1'b0;
            event_tag            <= 5'd0;
            matrix_release       <= 1'b0;
            matrix_release_index <= 1'b0;
            tag_valid_1          <= 1'b0;
            tag_valid_2          <= 1'b0;
            tag_valid_3          <= 1'b0;
            candidate_pending    <= 1'b0;
        end else begin
            matrix_release    <= emit_marker;
            tag_valid_1       <= read_request && read_grant;
            tag_valid_2       <= tag_valid_1;
            tag_valid_3       <= tag_valid_2;
            candidate_pending <= tag_valid_3;

            if (emit_marker) begin
                matrix_release_index <= assign_matrix;
                assign_matrix        <= ~assign_matrix;
                event_tag            <= event_tag + 5'd1;
            end

            case (state)
                STATE_IDLE: begin
                    if (start_event) begin
                        state <= STATE_ROUND;
                    end
                end
                STATE_ROUND: begin
                    if ((free_clusters == 32'd0) || (free_flashes == 8'd0)) begin
                        state <= STATE_MARKER;
                    end else begin
                        state <= STATE_PICK;
                    end
                end
                STATE_PICK: begin
                    state <= STATE_READ;
                end
                STATE_READ: begin
                    if (read_grant && (read_word == 3'd5) && (round_remaining == 32'd0)) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (pipeline_empty) begin
                        state <= STATE_EMIT;
                    end
                end
                STATE_EMIT: begin
                    if (!best_valid) begin
                        state <= STATE_MARKER;
                    end else if (match_free) begin
                        state <= STATE_ROUND;
                    end
                end
                STATE_MARKER: begin
                    if (match_free) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Round state
    // ------------------------------------------------------------------------
    wire work_clk;

    // The gate opens during reset, so the reset reaches the round state from
    // any power-up state in simulation
    clock_gate u_work_gate (
        .clk       (clk),
        .enable    ((state != STATE_IDLE) || start_event || !reset_n),
        .test_mode (test_mode),
        .gated_clk (work_clk)
    );

    always @(posedge work_clk or negedge reset_n) begin
        if (!reset_n) begin
            free_clusters   <= 32'd0;
            free_flashes    <= 8'd0;
            match_count     <= 4'd0;
            round_remaining <= 32'd0;
            current_cluster <= 5'd0;
            read_word       <= 3'd0;
            best_valid      <= 1'b0;
            best_code       <= 24'd0;
            best_cluster    <= 5'd0;
            best_flash      <= 3'd0;
        end else begin
            if (start_event) begin
                free_clusters <= start_mask;
                match_count   <= 4'd0;
                free_flashes  <= ~(8'hFF << start_flash_count);
            end

            if (emit_match) begin
                free_clusters[best_cluster] <= 1'b0;
                free_flashes[best_flash]    <= 1'b0;
                match_count                 <= match_count + 4'd1;
            end

            if (state == STATE_ROUND) begin
                round_remaining <= free_clusters;
                best_valid      <= 1'b0;
            end

            if ((state == STATE_PICK) || ((state == STATE_READ) && read_grant && (read_word == 3'd5))) begin
                current_cluster <= lowest_cluster;
                round_remaining <= remaining_cleared;
                read_word       <= 3'd0;
            end else if ((state == STATE_READ) && read_grant) begin
                read_word <= read_word + 3'd1;
            end

            // Compare, stage 2: strictly lower wins, so ties keep the earlier
            // pair, which has the lower cluster and then the lower flash
            if (candidate_pending && candidate_valid && (!best_valid || (candidate_code < best_code))) begin
                best_valid   <= 1'b1;
                best_code    <= candidate_code;
                best_cluster <= candidate_cluster;
                best_flash   <= candidate_flash;
            end
        end
    end

    always @(posedge work_clk) begin
        tag_cluster_1 <= current_cluster;
        tag_word_1    <= read_word;
        tag_cluster_2 <= tag_cluster_1;
        tag_word_2    <= tag_word_1;
        tag_cluster_3 <= tag_cluster_2;
        tag_word_3    <= tag_word_2;

        if (tag_valid_3 && data_lower) begin
            lower_hold <= read_data;
        end

        candidate_valid   <= tag_valid_3 && !data_lower && (even_free || odd_free);
        candidate_code    <= choose_odd ? odd_code : even_code;
        candidate_flash   <= choose_odd ? odd_flash : even_flash;
        candidate_cluster <= tag_cluster_3;
    end

endmodule
