// ============================================================================
// point_write_enable.sv : proof that extra point store writes are invisible
// ============================================================================
module point_write_enable_proof (
    input  wire        clk,
    input  wire        rst_n,

    // inbound bus and decoder returns
    input  wire        dist_valid,
    input  wire [1:0]  dist_kind,
    input  wire [31:0] dist_data,
    input  wire        flash_store_free,
    input  wire        table_access_done,
    input  wire [31:0] table_access_rdata,

    // sequencer inputs from the units that are cut away
    input  wire        point_look_ahead,
    input  wire        table_access_req,
    input  wire        prefetch_data_valid,
    input  wire [31:0] store_read_data,
    input  wire        score_lower_write,
    input  wire        score_lower_matrix,
    input  wire        matrix_release,
    input  wire        matrix_release_index
);

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------
    always @($global_clock) begin
        assume (clk == !$past(clk));
    end

    // ------------------------------------------------------------------------
    // Partition units on the point store
    // ------------------------------------------------------------------------
    wire partition_reset_n;

    reset_sync u_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (1'b0),
        .reset_out_n (partition_reset_n)
    );

    wire        point_write_enable;
    wire [8:0]  point_write_address;
    wire [31:0] point_write_data;
    wire [1:0]  point_loaded;
    wire [8:0]  point_count0;
    wire [8:0]  point_count1;
    wire [1:0]  first_flags0;
    wire [1:0]  first_flags1;
    wire [1:0]  flash_loaded;
    wire [3:0]  flash_count0;
    wire [3:0]  flash_count1;
    wire [1:0]  buffer_release;
    wire        load_buffer;
    wire [8:0]  write_index;
    wire        head_write;
    wire        flash_write_request;

    dist_decoder u_decoder (
        .clk                  (clk),
        .reset_n              (partition_reset_n),
        .test_mode            (1'b0),
        .dist_valid           (dist_valid),
        .dist_kind            (dist_kind),
        .dist_data            (dist_data),
        .dist_point_ready     (),
        .dist_flash_ready     (),
        .dist_register_ready  (),
        .point_write_enable   (point_write_enable),
        .point_write_address  (point_write_address),
        .point_write_data     (point_write_data),
        .point_loaded         (point_loaded),
        .point_count0         (point_count0),
        .point_count1         (point_count1),
        .first_flags0         (first_flags0),
        .first_flags1         (first_flags1),
        .flash_loaded         (flash_loaded),
        .flash_count0         (flash_count0),
        .flash_count1         (flash_count1),
        .buffer_release       (buffer_release),
        .flash_write_request  (flash_write_request),
        .flash_write_address  (),
        .flash_write_data     (),
        .flash_write_grant    (flash_write_request && flash_store_free),
        .table_access_req     (),
        .table_access_write   (),
        .table_access_address (),
        .table_access_wdata   (),
        .table_access_done    (table_access_done),
        .table_access_rdata   (table_access_rdata),
        .light_yield          (),
        .response_valid       (),
        .response_data        (),
        .load_buffer          (load_buffer),
        .write_index          (write_index),
        .head_write           (head_write)
    );

    wire       point_read_enable;
    wire [8:0] point_read_address;
    wire       sweep_active;
    wire       active_parity;
    wire       start_parity;
    wire [7:0] point_index;
    wire       index_is_last;

    event_sequencer u_sequencer (
        .clk                      (clk),
        .reset_n                  (partition_reset_n),
        .test_mode                (1'b0),
        .point_loaded             (point_loaded),
        .point_count0             (point_count0),
        .point_count1             (point_count1),
        .first_flags0             (first_flags0),
        .first_flags1             (first_flags1),
        .flash_loaded             (flash_loaded),
        .flash_count0             (flash_count0),
        .flash_count1             (flash_count1),
        .buffer_release           (buffer_release),
        .point_read_enable        (point_read_enable),
        .point_read_address       (point_read_address),
        .point_look_ahead         (point_look_ahead),
        .point_valid              (),
        .point_flash              (),
        .point_matrix             (),
        .point_offset             (),
        .point_counts             (),
        .table_access_req         (table_access_req),
        .prefetch_read_request    (),
        .prefetch_read_address    (),
        .prefetch_data_valid      (prefetch_data_valid),
        .store_read_data          (store_read_data),
        .matrix_start             (),
        .matrix_start_index       (),
        .matrix_start_flash_count (),
        .score_lower_write        (score_lower_write),
        .score_lower_matrix       (score_lower_matrix),
        .matrix_assigning         (),
        .matrix_release           (matrix_release),
        .matrix_release_index     (matrix_release_index),
        .pair_read                (),
        .sweep_active             (sweep_active),
        .active_parity            (active_parity),
        .start_parity             (start_parity),
        .point_index              (point_index),
        .index_is_last            (index_is_last)
    );

    // ------------------------------------------------------------------------
    // Tracked word of both stores
    // ------------------------------------------------------------------------
    // One symbolic address stands for all 512. The first word follows the
    // design's writes, the second takes a write in every cycle.
    (* anyconst *) reg [8:0] tracked_address;

    reg [31:0] original_word;
    reg [31:0] mutant_word;

    wire tracked_write = (point_write_address == tracked_address);

    always @(posedge clk) begin
        if (point_write_enable && tracked_write) begin
            original_word <= point_write_data;
        end
        if (tracked_write) begin
            mutant_word <= point_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // History since the partition reset
    // ------------------------------------------------------------------------
    // tracked_written is set once the design writes the tracked word, and
    // registers_stale holds while the write registers still carry a word
    // from before the reset.
    reg reset_seen = 1'b0;
    reg tracked_written;
    reg registers_stale;

    always @(posedge clk or negedge partition_reset_n) begin
        if (!partition_reset_n) begin
            reset_seen      <= 1'b1;
            tracked_written <= 1'b0;
            registers_stale <= 1'b1;
        end else begin
            if (point_write_enable && tracked_write) begin
                tracked_written <= 1'b1;
            end
            if (head_write) begin
                registers_stale <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Views of the buffers
    // ------------------------------------------------------------------------
    wire       tracked_buffer = tracked_address[8];
    wire [8:0] tracked_index  = {1'b0, tracked_address[7:0]};
    wire [8:0] tracked_count  = tracked_buffer ? point_count1 : point_count0;
    wire [8:0] active_count   = active_parity ? point_count1 : point_count0;
    wire [8:0] sweep_index    = {1'b0, point_index};
    wire [7:0] pending_index  = write_index[7:0] - 8'd1;
    wire       words_differ   = (original_word != mutant_word);

    // ------------------------------------------------------------------------
    // Goals
    // ------------------------------------------------------------------------
    always @(*) begin
        if (reset_seen) begin
            // read of the tracked word
            if (point_read_enable && (point_read_address == tracked_address)) begin
                assert (!words_differ);
            end

            // no read and write of one word in a cycle
            assert (!(point_write_enable && point_read_enable && (point_write_address == point_read_address)));
        end
    end

    // ------------------------------------------------------------------------
    // Reachable cases
    // ------------------------------------------------------------------------
    // The stores start equal here, so that a difference must come from a
    // write that a reset cut short.
`ifdef COVER
    reg running   = 1'b0;
    reg write_cut = 1'b0;
    reg head_write_before;

    initial assume (original_word == mutant_word);

    always @($global_clock) begin
        head_write_before <= head_write;
        if (reset_seen && partition_reset_n) begin
            running <= 1'b1;
        end
        if (running && head_write_before && !partition_reset_n && tracked_write && !words_differ
            && (original_word != point_write_data)) begin
            write_cut <= 1'b1;
        end
    end

    always @(*) begin
        if (reset_seen) begin
            // sweep reads a word loaded since the reset
            cover (point_read_enable && (point_read_address == tracked_address) && tracked_written);

            // a write cut short by a reset leaves the stores different
            cover (write_cut && partition_reset_n && words_differ);

            // the extra write meets a sweep read of the same word
            cover (point_read_enable && !point_write_enable && (point_write_address == point_read_address));
        end
    end
`endif

`ifdef INVARIANTS
    // ------------------------------------------------------------------------
    // Invariants for the induction
    // ------------------------------------------------------------------------
    always @(*) begin
        if (reset_seen) begin
            // write registers
            if (registers_stale) begin
                assert (!tracked_written);
                assert (!point_write_enable);
            end
            if (!registers_stale && !point_write_enable && tracked_write) begin
                assert (tracked_written);
                assert (original_word == point_write_data);
                assert (mutant_word == point_write_data);
            end
            if (words_differ) begin
                assert (!tracked_written);
            end

            // loading buffer
            if (point_write_enable) begin
                assert (point_write_address == {load_buffer, pending_index});
                assert (!point_loaded[load_buffer]);
            end
            if (point_loaded[load_buffer]) begin
                assert (write_index == 9'd0);
                assert (!point_write_enable);
            end
            if ((load_buffer == tracked_buffer) && (tracked_index < write_index)
                && !(point_write_enable && tracked_write)) begin
                assert (tracked_written);
            end

            // loaded buffers
            if (point_loaded[tracked_buffer] && (tracked_index < tracked_count)) begin
                assert (tracked_written);
            end

            // sweep
            if (sweep_active) begin
                assert (point_loaded[active_parity]);
                assert (start_parity != active_parity);
                assert (sweep_index < active_count);
            end

            // A count over 256 needs a window overrun, which the free inputs
            // allow. The index then wraps inside written words.
            if (sweep_active && (active_count <= 9'd256)) begin
                assert (index_is_last == (sweep_index + 9'd1 == active_count));
            end
        end
    end
`endif

endmodule
