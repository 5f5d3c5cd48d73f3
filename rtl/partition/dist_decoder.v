// ============================================================================
// dist_decoder.v : inbound word decoder, buffer loading and registers
// ============================================================================
module dist_decoder (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        test_mode,

    // inbound bus
    input  wire        dist_valid,
    input  wire [1:0]  dist_kind,
    input  wire [31:0] dist_data,
    output reg         dist_point_ready,
    output reg         dist_flash_ready,
    output reg         dist_register_ready,

    // point store write port
    output reg         point_write_enable,
    output reg  [8:0]  point_write_address,
    output wire [31:0] point_write_data,

    // buffer state
    output reg  [1:0]  point_loaded,
    output reg  [8:0]  point_count0,
    output reg  [8:0]  point_count1,
    output reg  [1:0]  first_flags0,
    output reg  [1:0]  first_flags1,
    output reg  [1:0]  flash_loaded,
    output reg  [3:0]  flash_count0,
    output reg  [3:0]  flash_count1,
    input  wire [1:0]  buffer_release,

    // flash words to the flash and score store
    output wire        flash_write_request,
    output wire [6:0]  flash_write_address,
    output wire [31:0] flash_write_data,
    input  wire        flash_write_grant,

    // visibility table access
    output reg         table_access_req,
    output wire        table_access_write,
    output wire [10:0] table_access_address,
    output wire [31:0] table_access_wdata,
    input  wire        table_access_done,
    input  wire [31:0] table_access_rdata,

    output reg  [7:0]  light_yield,

    // register response
    output reg         response_valid,
    output reg  [31:0] response_data
);

    localparam WINDOW_DEPTH = 7;
    localparam WINDOW_WIDTH = 30;
    localparam FLASH_DEPTH  = 4;
    localparam FLASH_WIDTH  = 39;

    localparam [1:0] REGISTER_IDLE    = 2'd0;
    localparam [1:0] REGISTER_DATA    = 2'd1;
    localparam [1:0] REGISTER_EXECUTE = 2'd2;
    localparam [1:0] REGISTER_TABLE   = 2'd3;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg        input_valid;
    reg [1:0]  input_kind;
    reg [31:0] input_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_kind  <= 2'd0;
        end else begin
            input_valid <= dist_valid;
            input_kind  <= dist_kind;
        end
    end

    always @(posedge clk) begin
        input_data <= dist_data;
    end

    wire point_word   = input_valid && (input_kind == 2'd0);
    wire flash_word   = input_valid && (input_kind == 2'd1);
    wire address_word = input_valid && (input_kind == 2'd2);
    wire data_word    = input_valid && (input_kind == 2'd3);

    // ------------------------------------------------------------------------
    // Point drop rules
    // ------------------------------------------------------------------------
    reg [8:0] kept_count;
    reg [4:0] previous_cluster;

    wire       point_marker     = input_data[29];
    wire [4:0] point_cluster    = input_data[28:24];
    wire       point_full       = kept_count[8];
    wire       point_decreasing = (kept_count != 9'd0) && (point_cluster < previous_cluster);
    wire       point_end        = point_word && point_marker;
    wire       drop_beyond      = point_word && !point_marker && point_full;
    wire       drop_decreasing  = point_word && !point_marker && !point_full && point_decreasing;
    wire       point_keep       = point_word && !point_marker && !point_full && !point_decreasing;
    wire       point_push       = point_keep || point_end;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_count       <= 9'd0;
            previous_cluster <= 5'd0;
        end else if (point_end) begin
            kept_count <= 9'd0;
        end else if (point_keep) begin
            kept_count       <= kept_count + 9'd1;
            previous_cluster <= point_cluster;
        end
    end

    // ------------------------------------------------------------------------
    // Point window
    // ------------------------------------------------------------------------
    // A point leaves the window once the three entries behind it, or the
    // event marker, show its own cluster end and that of the point two
    // places later.
    reg  [WINDOW_DEPTH*WINDOW_WIDTH-1:0] window;
    reg  [2:0]                           window_count;
    reg                                  load_buffer;
    reg  [8:0]                           write_index;

    wire [WINDOW_DEPTH*WINDOW_WIDTH-1:0] window_shifted = {{WINDOW_WIDTH{1'b0}}, window[WINDOW_DEPTH*WINDOW_WIDTH-1:WINDOW_WIDTH]};
    wire [WINDOW_WIDTH-1:0]              window_input   = {point_marker, point_cluster, input_data[23:0]};

    wire [WINDOW_WIDTH-1:0] head_entry = window[WINDOW_WIDTH-1:0];

    wire       head_present   = (window_count != 3'd0);
    wire       head_marker    = head_entry[29];
    wire [4:0] head_cluster   = head_entry[28:24];
    wire       second_marker  = window[1*WINDOW_WIDTH+29];
    wire [4:0] second_cluster = window[1*WINDOW_WIDTH+24 +: 5];
    wire       third_marker   = window[2*WINDOW_WIDTH+29];
    wire [4:0] third_cluster  = window[2*WINDOW_WIDTH+24 +: 5];
    wire       fourth_marker  = window[3*WINDOW_WIDTH+29];
    wire [4:0] fourth_cluster = window[3*WINDOW_WIDTH+24 +: 5];

    wire head_resolved = (window_count >= 3'd2)
                      && (second_marker || (window_count >= 3'd3))
                      && (second_marker || third_marker || (window_count >= 3'd4));
    wire head_last     = second_marker || (second_cluster != head_cluster);
    wire head_ahead    = !second_marker && !third_marker
                      && (fourth_marker || (fourth_cluster != third_cluster));

    wire       load_free     = !point_loaded[load_buffer];
    wire       head_write    = head_present && !head_marker && head_resolved && load_free;
    wire       head_close    = head_present && head_marker && load_free;
    wire       window_pop    = head_write || head_close;
    wire [2:0] push_position = window_count - {2'b00, window_pop};

    genvar slot;

    generate
        for (slot = 0; slot < WINDOW_DEPTH; slot = slot + 1) begin : window_slot
            localparam [2:0] POSITION = slot;

            always @(posedge clk) begin
                if (point_push && (push_position == POSITION)) begin
                    window[slot*WINDOW_WIDTH +: WINDOW_WIDTH] <= window_input;
                end else if (window_pop) begin
                    window[slot*WINDOW_WIDTH +: WINDOW_WIDTH] <= window_shifted[slot*WINDOW_WIDTH +: WINDOW_WIDTH];
                end
            end
        end
    endgenerate

    wire [2:0] window_count_next = window_count + {2'b00, point_push} - {2'b00, window_pop};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_count <= 3'd0;
        end else begin
            window_count <= window_count_next;
        end
    end

    // ------------------------------------------------------------------------
    // Point buffer loading
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            load_buffer        <= 1'b0;
            write_index        <= 9'd0;
            point_write_enable <= 1'b0;
            first_flags0       <= 2'b00;
            first_flags1       <= 2'b00;
        end else begin
            point_write_enable <= head_write;

            if (head_close) begin
                write_index <= 9'd0;
                load_buffer <= ~load_buffer;
            end else if (head_write) begin
                write_index <= write_index + 9'd1;
            end

            if (head_write && (write_index[8:1] == 8'd0)) begin
                if (load_buffer) begin
                    first_flags1[write_index[0]] <= head_last;
                end else begin
                    first_flags0[write_index[0]] <= head_last;
                end
            end
        end
    end

    // Bit 29 of a stored point is always 0, so it is not held in a register
    reg [1:0]  point_write_flags;
    reg [28:0] point_write_entry;

    always @(posedge clk) begin
        if (head_write) begin
            point_write_address <= {load_buffer, write_index[7:0]};
            point_write_flags   <= {head_last, head_ahead};
            point_write_entry   <= head_entry[28:0];
        end
    end

    assign point_write_data = {point_write_flags, 1'b0, point_write_entry};

    // Point counts
    // Every gate of a reset register here opens during reset, because a
    // register whose clock never ticks keeps its power-up state in simulation
    // when the reset is low from time zero.
    wire point_count_enable = head_close || !reset_n;
    wire point_count_clk;

    clock_gate u_point_count_gate (
        .clk       (clk),
        .enable    (point_count_enable),
        .test_mode (test_mode),
        .gated_clk (point_count_clk)
    );

    always @(posedge point_count_clk or negedge reset_n) begin
        if (!reset_n) begin
            point_count0 <= 9'd0;
            point_count1 <= 9'd0;
        end else if (load_buffer) begin
            point_count1 <= write_index;
        end else begin
            point_count0 <= write_index;
        end
    end

    // ------------------------------------------------------------------------
    // Flash word framing
    // ------------------------------------------------------------------------
    reg [2:0] flash_word_index;
    reg [3:0] flash_kept;
    reg       flash_dropping;

    wire flash_header     = flash_word && (flash_word_index == 3'd0);
    wire flash_marker     = flash_header && input_data[31];
    wire flash_begin      = flash_header && !input_data[31];
    wire flash_drop       = flash_begin && flash_kept[3];
    wire flash_count_word = flash_word && (flash_word_index != 3'd0);
    wire flash_push       = flash_marker
                         || (flash_begin && !flash_kept[3])
                         || (flash_count_word && !flash_dropping);

    wire [31:0] flash_push_data = flash_marker ? {28'd0, flash_kept}
                                : flash_begin  ? {21'd0, input_data[10:0]}
                                :                input_data;
    wire [FLASH_WIDTH-1:0] flash_input = {flash_marker, flash_kept[2:0], flash_word_index, flash_push_data};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            flash_word_index <= 3'd0;
            flash_kept       <= 4'd0;
            flash_dropping   <= 1'b0;
        end else begin
            if (flash_marker) begin
                flash_kept <= 4'd0;
            end

            if (flash_begin) begin
                flash_word_index <= 3'd1;
                flash_dropping   <= flash_kept[3];
            end else if (flash_count_word) begin
                if (flash_word_index == 3'd6) begin
                    flash_word_index <= 3'd0;
                    if (!flash_dropping) begin
                        flash_kept <= flash_kept + 4'd1;
                    end
                end else begin
                    flash_word_index <= flash_word_index + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flash queue
    // ------------------------------------------------------------------------
    reg  [FLASH_DEPTH*FLASH_WIDTH-1:0] flash_queue;
    reg  [2:0]                         flash_queue_count;
    reg                                flash_load_buffer;

    wire [FLASH_DEPTH*FLASH_WIDTH-1:0] flash_queue_shifted = {{FLASH_WIDTH{1'b0}}, flash_queue[FLASH_DEPTH*FLASH_WIDTH-1:FLASH_WIDTH]};
    wire [FLASH_WIDTH-1:0]             flash_head          = flash_queue[FLASH_WIDTH-1:0];

    wire flash_head_present = (flash_queue_count != 3'd0);
    wire flash_head_marker  = flash_head[38];
    wire flash_load_free    = !flash_loaded[flash_load_buffer];
    wire flash_close        = flash_head_present && flash_head_marker && flash_load_free;
    wire flash_pop          = flash_write_grant || flash_close;

    assign flash_write_request = flash_head_present && !flash_head_marker && flash_load_free;
    assign flash_write_address = {flash_load_buffer, flash_head[37:32]};
    assign flash_write_data    = flash_head[31:0];

    wire [2:0] flash_push_position = flash_queue_count - {2'b00, flash_pop};

    generate
        for (slot = 0; slot < FLASH_DEPTH; slot = slot + 1) begin : queue_slot
            localparam [2:0] POSITION = slot;

            always @(posedge clk) begin
                if (flash_push && (flash_push_position == POSITION)) begin
                    flash_queue[slot*FLASH_WIDTH +: FLASH_WIDTH] <= flash_input;
                end else if (flash_pop) begin
                    flash_queue[slot*FLASH_WIDTH +: FLASH_WIDTH] <= flash_queue_shifted[slot*FLASH_WIDTH +: FLASH_WIDTH];
                end
            end
        end
    endgenerate

    wire [2:0] flash_queue_count_next = flash_queue_count + {2'b00, flash_push} - {2'b00, flash_pop};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            flash_queue_count <= 3'd0;
            flash_load_buffer <= 1'b0;
        end else begin
            flash_queue_count <= flash_queue_count_next;
            if (flash_close) begin
                flash_load_buffer <= ~flash_load_buffer;
            end
        end
    end

    // Flash counts
    wire flash_count_clk;

    clock_gate u_flash_count_gate (
        .clk       (clk),
        .enable    (flash_close || !reset_n),
        .test_mode (test_mode),
        .gated_clk (flash_count_clk)
    );

    always @(posedge flash_count_clk or negedge reset_n) begin
        if (!reset_n) begin
            flash_count0 <= 4'd0;
            flash_count1 <= 4'd0;
        end else if (flash_load_buffer) begin
            flash_count1 <= flash_head[3:0];
        end else begin
            flash_count0 <= flash_head[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            point_loaded <= 2'b00;
            flash_loaded <= 2'b00;
        end else begin
            if (head_close && !load_buffer) begin
                point_loaded[0] <= 1'b1;
            end else if (buffer_release[0]) begin
                point_loaded[0] <= 1'b0;
            end

            if (head_close && load_buffer) begin
                point_loaded[1] <= 1'b1;
            end else if (buffer_release[1]) begin
                point_loaded[1] <= 1'b0;
            end

            if (flash_close && !flash_load_buffer) begin
                flash_loaded[0] <= 1'b1;
            end else if (buffer_release[0]) begin
                flash_loaded[0] <= 1'b0;
            end

            if (flash_close && flash_load_buffer) begin
                flash_loaded[1] <= 1'b1;
            end else if (buffer_release[1]) begin
                flash_loaded[1] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readies
    // ------------------------------------------------------------------------
    // Up to three more words can arrive before a ready of 0 takes effect:
    // the one on the bus and the two allowed by the last two readies.
    reg point_ready_previous;
    reg flash_ready_previous;

    wire [3:0] point_demand = {1'b0, window_count_next}
                            + {3'd0, point_ready_previous}
                            + {3'd0, dist_point_ready};
    wire [3:0] flash_demand = {1'b0, flash_queue_count_next}
                            + {3'd0, flash_ready_previous}
                            + {3'd0, dist_flash_ready};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dist_point_ready     <= 1'b0;
            dist_flash_ready     <= 1'b0;
            point_ready_previous <= 1'b0;
            flash_ready_previous <= 1'b0;
        end else begin
            dist_point_ready     <= (point_demand <= WINDOW_DEPTH - 1);
            dist_flash_ready     <= (flash_demand <= FLASH_DEPTH - 1);
            point_ready_previous <= dist_point_ready;
            flash_ready_previous <= dist_flash_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    reg [1:0]  register_state;
    reg [1:0]  register_state_next;
    reg        register_write;
    reg [11:0] register_address;
    reg [31:0] register_data;

    wire register_local     = register_address[11];
    wire light_yield_select = (register_address == 12'h800);
    wire status_select      = (register_address == 12'h801);
    wire execute_local      = (register_state == REGISTER_EXECUTE) && register_local;
    wire table_finish       = (register_state == REGISTER_TABLE) && table_access_done;
    wire light_yield_load   = execute_local && register_write && light_yield_select;
    wire status_clear       = execute_local && register_write && status_select;

    always @(*) begin
        register_state_next = register_state;
        case (register_state)
            REGISTER_IDLE: begin
                if (address_word) begin
                    register_state_next = input_data[31] ? REGISTER_DATA : REGISTER_EXECUTE;
                end
            end
            REGISTER_DATA: begin
                if (data_word) begin
                    register_state_next = REGISTER_EXECUTE;
                end
            end
            REGISTER_EXECUTE: begin
                register_state_next = register_local ? REGISTER_IDLE : REGISTER_TABLE;
            end
            default: begin
                if (table_access_done) begin
                    register_state_next = REGISTER_IDLE;
                end
            end
        endcase
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            register_state      <= REGISTER_IDLE;
            dist_register_ready <= 1'b0;
            table_access_req    <= 1'b0;
            response_valid      <= 1'b0;
        end else begin
            register_state      <= register_state_next;
            dist_register_ready <= (register_state_next == REGISTER_IDLE) || (register_state_next == REGISTER_DATA);
            response_valid      <= execute_local || table_finish;

            if ((register_state == REGISTER_EXECUTE) && !register_local) begin
                table_access_req <= 1'b1;
            end else if (table_finish) begin
                table_access_req <= 1'b0;
            end
        end
    end

    // Holding register
    wire address_load = (register_state == REGISTER_IDLE) && address_word;
    wire data_load    = (register_state == REGISTER_DATA) && data_word;
    wire holding_clk;

    clock_gate u_holding_gate (
        .clk       (clk),
        .enable    (address_load || data_load || !reset_n),
        .test_mode (test_mode),
        .gated_clk (holding_clk)
    );

    always @(posedge holding_clk or negedge reset_n) begin
        if (!reset_n) begin
            register_write   <= 1'b0;
            register_address <= 12'd0;
            register_data    <= 32'd0;
        end else if (address_load) begin
            register_write   <= input_data[31];
            register_address <= input_data[11:0];
        end else begin
            register_data <= input_data;
        end
    end

    assign table_access_write   = register_write;
    assign table_access_address = register_address[10:0];
    assign table_access_wdata   = register_data;

    // Light yield
    wire light_yield_clk;

    clock_gate u_light_yield_gate (
        .clk       (clk),
        .enable    (light_yield_load || !reset_n),
        .test_mode (test_mode),
        .gated_clk (light_yield_clk)
    );

    always @(posedge light_yield_clk or negedge reset_n) begin
        if (!reset_n) begin
            light_yield <= 8'd0;
        end else begin
            light_yield <= register_data[7:0];
        end
    end

    // Status counts
    reg [7:0] status_beyond;
    reg [7:0] status_flash;
    reg [7:0] status_decreasing;

    wire status_enable = drop_beyond || drop_decreasing || flash_drop || status_clear;
    wire status_clk;

    clock_gate u_status_gate (
        .clk       (clk),
        .enable    (status_enable || !reset_n),
        .test_mode (test_mode),
        .gated_clk (status_clk)
    );

    // A drop in the cycle of the clearing write is lost
    always @(posedge status_clk or negedge reset_n) begin
        if (!reset_n) begin
            status_beyond     <= 8'd0;
            status_flash      <= 8'd0;
            status_decreasing <= 8'd0;
        end else if (status_clear) begin
            status_beyond     <= 8'd0;
            status_flash      <= 8'd0;
            status_decreasing <= 8'd0;
        end else begin
            if (drop_beyond && (status_beyond != 8'hFF)) begin
                status_beyond <= status_beyond + 8'd1;
            end
            if (flash_drop && (status_flash != 8'hFF)) begin
                status_flash <= status_flash + 8'd1;
            end
            if (drop_decreasing && (status_decreasing != 8'hFF)) begin
                status_decreasing <= status_decreasing + 8'd1;
            end
        end
    end

    // Response data
    wire [31:0] status_word     = {8'd0, status_decreasing, status_flash, status_beyond};
    wire [31:0] local_read_data = light_yield_select ? {24'd0, light_yield}
                                : status_select      ? status_word
                                :                      32'd0;
    wire response_clk;

    clock_gate u_response_gate (
        .clk       (clk),
        .enable    (execute_local || table_finish || !reset_n),
        .test_mode (test_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk or negedge reset_n) begin
        if (!reset_n) begin
            response_data <= 32'd0;
        end else if (register_write) begin
            response_data <= 32'd0;
        end else if (execute_local) begin
            response_data <= local_read_data;
        end else begin
            response_data <= table_access_rdata;
        end
    end

endmodule
