// ============================================================================
// register_bridge.v : register port crossing and top registers
// ============================================================================
module register_bridge (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,

    output reg  [15:0] drift_scale,
    output reg  [10:0] drift_base,

    output wire [3:0]  forward_start,
    output wire        forward_write,
    output wire [11:0] forward_address,
    output wire [31:0] forward_write_data,
    input  wire        response_valid,
    input  wire [31:0] response_data
);

    localparam [31:0] CHIP_ID = 32'h4E46_4D01;

    localparam [1:0] PORT_IDLE    = 2'd0;
    localparam [1:0] PORT_REQUEST = 2'd1;
    localparam [1:0] PORT_ACK     = 2'd2;

    localparam [1:0] CORE_IDLE    = 2'd0;
    localparam [1:0] CORE_DECODE  = 2'd1;
    localparam [1:0] CORE_FORWARD = 2'd2;
    localparam [1:0] CORE_DONE    = 2'd3;

    // ========================================================================
    // Register port side (reg_clk)
    // ========================================================================

    reg        request_seen;
    reg  [1:0] port_state;
    reg        cross_request;
    reg        held_write;
    reg [15:0] held_address;
    reg [31:0] held_write_data;

    // Core side levels and read data, sampled here
    wire       core_done;
    wire       core_idle;
    reg [31:0] read_data;
    wire       done_seen;
    wire       idle_seen;

    bit_sync u_done_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_done),
        .q     (done_seen)
    );

    // The core's idle level is synchronized rather than its busy level, so
    // that the synchronizer's reset value reads as busy until the core side
    // has been sampled after a register port reset.
    bit_sync u_idle_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_idle),
        .q     (idle_seen)
    );

    reg        reset_seen;
    reg        request_armed;

    wire port_start = (port_state == PORT_IDLE) & request_seen & request_armed & idle_seen;
    wire port_done  = (port_state == PORT_REQUEST) & done_seen;

    // A request held high through a whole port reset may have been
    // acknowledged before it, so it is taken only once the host has lowered
    // it. These registers also sample in reset, since a request seen low at
    // any edge of the reset is a new one.
    always @(posedge reg_clk) begin
        request_seen  <= reg_req;
        reset_seen    <= ~reg_rst_n;
        request_armed <= ~reg_req | (request_armed & (reg_rst_n | reset_seen));
    end

    // Port state. The request level to the core falls with the acknowledge,
    // so that a core reset after it cannot start the access again.
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_state    <= PORT_IDLE;
            cross_request <= 1'b0;
            reg_ack       <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (port_start) begin
                        cross_request <= 1'b1;
                        port_state    <= PORT_REQUEST;
                    end
                end
                PORT_REQUEST: begin
                    if (done_seen) begin
                        cross_request <= 1'b0;
                        reg_ack       <= 1'b1;
                        port_state    <= PORT_ACK;
                    end
                end
                default: begin
                    if (!request_seen & !done_seen) begin
                        reg_ack    <= 1'b0;
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    // Request hold, reset to a read of the ID register so that a port reset
    // in mid-crossing can at worst start a harmless read. The gates of reset
    // registers stay open during reset, because a register whose clock never
    // ticks keeps its power-up state in simulation when the reset is low from
    // time zero and so has no falling edge.
    wire held_clk;

    clock_gate u_held_gate (
        .clk       (reg_clk),
        .enable    (port_start | ~reg_rst_n),
        .test_mode (test_mode),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            held_write      <= 1'b0;
            held_address    <= 16'd0;
            held_write_data <= 32'd0;
        end else begin
            held_write      <= reg_write;
            held_address    <= reg_addr;
            held_write_data <= reg_wdata;
        end
    end

    // Read data
    wire       rdata_clk;

    clock_gate u_rdata_gate (
        .clk       (reg_clk),
        .enable    (port_done | ~reg_rst_n),
        .test_mode (test_mode),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= read_data;
    end

    // ========================================================================
    // Core side (clk)
    // ========================================================================

    reg  [1:0] core_state;
    reg        done;
    reg        idle;
    reg        access_write;
    reg [15:0] access_address;
    reg [31:0] access_write_data;

    wire       request_level;

    bit_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cross_request),
        .q     (request_level)
    );

    assign core_done = done;
    assign core_idle = idle;

    // Address decode
    wire       top_space      = access_address[15:12] == 4'h0;
    wire       light_hit      = top_space & (access_address[11:2] == 10'h004);
    wire       status_hit     = top_space & (access_address[11:2] == 10'h008);
    wire       table_hit      = (access_address[15:14] == 2'b00) &
                                (access_address[13] ^ access_address[12]);
    wire       forward_hit    = light_hit | status_hit | table_hit;
    wire [1:0] forward_volume = table_hit ? {access_address[13], access_address[11]}
                                          : access_address[1:0];
    wire       scale_hit      = access_address == 16'h0001;
    wire       base_hit       = access_address == 16'h0002;

    assign forward_write      = access_write;
    assign forward_write_data = access_write_data;
    assign forward_address    = light_hit  ? 12'h800 :
                                status_hit ? 12'h801 :
                                             {1'b0, access_address[10:0]};

    wire decode_local   = (core_state == CORE_DECODE) & ~forward_hit;
    wire decode_forward = (core_state == CORE_DECODE) & forward_hit;
    wire forward_answer = (core_state == CORE_FORWARD) & response_valid;

    assign forward_start = {4{decode_forward}} & (4'b0001 << forward_volume);

    // Core state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state <= CORE_IDLE;
            done       <= 1'b0;
            idle       <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    idle <= ~request_level;
                    if (request_level)
                        core_state <= CORE_DECODE;
                end
                CORE_DECODE: begin
                    if (forward_hit) begin
                        core_state <= CORE_FORWARD;
                    end else begin
                        core_state <= CORE_DONE;
                        done       <= 1'b1;
                    end
                end
                CORE_FORWARD: begin
                    if (response_valid) begin
                        core_state <= CORE_DONE;
                        done       <= 1'b1;
                    end
                end
                default: begin
                    if (!request_level) begin
                        core_state <= CORE_IDLE;
                        done       <= 1'b0;
                        idle       <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Access capture, taken once the request level is seen and then held for
    // the whole access whatever the port side does
    wire access_clk;

    clock_gate u_access_gate (
        .clk       (clk),
        .enable    ((core_state == CORE_IDLE) & request_level),
        .test_mode (test_mode),
        .gated_clk (access_clk)
    );

    always @(posedge access_clk) begin
        access_write      <= held_write;
        access_address    <= held_address;
        access_write_data <= held_write_data;
    end

    // Read data hold. It has no reset, so a core reset while the port side
    // is taking the data cannot change it.
    reg  [31:0] local_data;
    wire        read_clk;

    always @(*) begin
        if (access_write)
            local_data = 32'd0;
        else if (access_address == 16'h0000)
            local_data = CHIP_ID;
        else if (scale_hit)
            local_data = {16'd0, drift_scale};
        else if (base_hit)
            local_data = {21'd0, drift_base};
        else
            local_data = 32'd0;
    end

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (decode_local | forward_answer),
        .test_mode (test_mode),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= decode_local ? local_data : response_data;
    end

    // Drift constants, gates open during reset as for the request hold
    wire scale_clk;
    wire base_clk;

    clock_gate u_scale_gate (
        .clk       (clk),
        .enable    ((decode_local & access_write & scale_hit) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (scale_clk)
    );

    clock_gate u_base_gate (
        .clk       (clk),
        .enable    ((decode_local & access_write & base_hit) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (base_clk)
    );

    always @(posedge scale_clk or negedge rst_n) begin
        if (!rst_n)
            drift_scale <= 16'd0;
        else
            drift_scale <= access_write_data[15:0];
    end

    always @(posedge base_clk or negedge rst_n) begin
        if (!rst_n)
            drift_base <= 11'd0;
        else
            drift_base <= access_write_data[10:0];
    end

endmodule
