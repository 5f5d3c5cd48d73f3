// ============================================================================
// nishio_fm_tb.sv : self-checking top-level testbench of Nishio-FM
// ============================================================================
`timescale 1ns/1ps

module nishio_fm_tb;

    // ========================================================================
    // Interface constants
    // ========================================================================

    // Equals the default LIKELIHOOD_LANES of volume_matcher
    localparam int LIKELIHOOD_LANES = 2;
    localparam int HOLD_CYCLES      = 16 / LIKELIHOOD_LANES;
    localparam int SWEEP_COLUMN     = (LIKELIHOOD_LANES == 2) ? 0 : (LIKELIHOOD_LANES == 4) ? 1 : 2;

    localparam int  VOLUMES           = 4;
    localparam int  MAX_EVENT_POINTS  = 256;
    localparam int  MAX_EVENT_FLASHES = 8;
    localparam real REG_PERIOD_NS     = 40.0;
    localparam int  ACCESS_REG_CYCLES = 12;
    localparam int  ACCESS_CLK_CYCLES = 60;
    localparam int  CORE_RESET_CYCLES = 8;
    localparam int  REG_RESET_CYCLES  = 4;

    localparam logic [15:0] ADDR_ID          = 16'h0000;
    localparam logic [15:0] ADDR_DRIFT_SCALE = 16'h0001;
    localparam logic [15:0] ADDR_DRIFT_BASE  = 16'h0002;
    localparam logic [15:0] ADDR_LIGHT_YIELD = 16'h0010;
    localparam logic [15:0] ADDR_STATUS      = 16'h0020;
    localparam logic [15:0] ADDR_VIS         = 16'h1000;
    localparam logic [31:0] ID_VALUE         = 32'h4E46_4D01;

    // ========================================================================
    // Bench limits
    // ========================================================================

    // The clk domain leaves reset at the fifth edge after rst_n rises (two
    // synchronizer stages in the top, the partition's pin register and its own
    // two stages), so a stream port takes its first word by the sixth
    localparam int FIRST_TRANSFER_EDGES = 6;

    // Sweep timing allowances in clk cycles
    localparam int INPUT_LATENCY      = 64;
    localparam int EVENT_OVERHEAD     = 24;
    localparam int FIRST_WORD_LATENCY = 300;

    // An access that starts this soon after a reset may wait for the one the reset cut
    localparam real RECOVERY_NS         = 2000.0;
    localparam int  RECOVERY_REG_CYCLES = 24;

    localparam int ACK_TIMEOUT_REG_CYCLES = 250;
    localparam int FIGURE_MIN_EVENTS      = 8;

    localparam int MAX_REGS         = 4096;
    localparam int MAX_POINTS       = 131072;
    localparam int MAX_BEATS        = 32768;
    localparam int MAX_EXPECT       = 32768;
    localparam int MAX_EVENTS       = 512;
    localparam int MAX_VOLUME_WORDS = 8192;
    localparam int MAX_LIST         = 2048;
    localparam int VIS_WORDS        = 8192;

    // Engine modes and random streams
    localparam int MODE_CASE   = 0;
    localparam int MODE_LIST   = 1;
    localparam int MODE_RANDOM = 2;

    localparam int READY_ALWAYS       = 0;
    localparam int READY_RANDOM       = 1;
    localparam int READY_BACKPRESSURE = 2;

    localparam int HOST_READS     = 0;
    localparam int HOST_LOW_READS = 1;
    localparam int HOST_FULL      = 2;
    localparam int HOST_RANDOM    = 3;

    localparam int RNG_POINT   = 0;
    localparam int RNG_FLASH   = 1;
    localparam int RNG_READY   = 2;
    localparam int RNG_HOST    = 3;
    localparam int RNG_MAIN    = 4;
    localparam int RNG_TRAFFIC = 5;
    localparam int RNG_JUNK    = 6;

    localparam int LOAD_ALL       = 0;
    localparam int LOAD_CONSTANTS = 1;
    localparam int LOAD_TABLE     = 2;

    localparam int KIND_ID       = 0;
    localparam int KIND_TOP      = 1;
    localparam int KIND_STATUS   = 2;
    localparam int KIND_VIS      = 3;
    localparam int KIND_UNLISTED = 4;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    logic        pt_valid  = 1'b0;
    wire         pt_ready;
    logic [31:0] pt_data   = 32'd0;
    logic        fl_valid  = 1'b0;
    wire         fl_ready;
    logic [63:0] fl_data   = 64'd0;
    wire         mr_valid;
    logic        mr_ready  = 1'b0;
    wire  [31:0] mr_data;
    logic        reg_clk   = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req   = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr  = 16'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire  [31:0] reg_rdata;
    wire         reg_ack;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [19:0] scan_in   = 20'd0;
    wire  [19:0] scan_out;

    nishio_fm dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .pt_valid  (pt_valid),
        .pt_ready  (pt_ready),
        .pt_data   (pt_data),
        .fl_valid  (fl_valid),
        .fl_ready  (fl_ready),
        .fl_data   (fl_data),
        .mr_valid  (mr_valid),
        .mr_ready  (mr_ready),
        .mr_data   (mr_data),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Run settings, random streams and failure report
    // ========================================================================

    string test_name   = "workload";
    string case_name   = "";
    int    seed        = 1;
    real   clk_period  = 8.695;
    real   watchdog_ns = 20.0e6;
    bit    finished    = 1'b0;

    logic [31:0] rng_state [0:7];

    longint cycle = 0;

    function automatic logic [31:0] scramble(input logic [31:0] x);
        logic [31:0] y;
        y = x ^ (x << 13);
        y = y ^ (y >> 17);
        y = y ^ (y << 5);
        return y;
    endfunction

    function automatic int unsigned draw(input int stream, input int unsigned range);
        rng_state[stream] = scramble(rng_state[stream]);
        if (range == 0)
            return 0;
        return rng_state[stream] % range;
    endfunction

    function automatic logic [31:0] draw_word(input int stream);
        rng_state[stream] = scramble(rng_state[stream]);
        return rng_state[stream];
    endfunction

    function automatic void seed_streams(input int value);
        for (int s = 0; s < 8; s++)
            rng_state[s] = scramble(32'(value) * 32'h9E37_79B9 + 32'(s) * 32'h85EB_CA6B + 32'h2545_F491) | 32'd1;
    endfunction

    function automatic void fail(input string reason);
        if (finished)
            return;
        finished = 1'b1;
        $display("BENCH FAIL: %s (test %s, seed %0d, clk cycle %0d, time %0.3f ns)",
                 reason, test_name, seed, cycle, $realtime);
        $finish;
    endfunction

    function automatic string describe(input logic [31:0] word);
        return $sformatf("%08h (volume %0d marker %0d cluster %0d flash %0d tag %0d score %04h)",
                         word, word[31:30], word[29], word[28:24], word[23:21], word[20:16], word[15:0]);
    endfunction

    function automatic longint max2(input longint a, input longint b);
        return (a > b) ? a : b;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin : core_clock
        real next_edge;
        real period;
        if (!$value$plusargs("period_ns=%f", period))
            period = 8.695;
        next_edge = period / 2.0;
        forever begin
            #(next_edge - $realtime);
            clk = ~clk;
            next_edge = next_edge + period / 2.0;
        end
    end

    // The start phase of reg_clk follows the seed, so runs see different alignments
    real reg_clock_phase = 0.0;

    initial begin : register_clock
        int value;
        if (!$value$plusargs("seed=%d", value))
            value = 1;
        reg_clock_phase = real'(scramble(32'(value) * 32'h2C1B_3C6D + 32'h1234_5677) % 40000) / 1000.0;
        #(reg_clock_phase);
        forever begin
            #(REG_PERIOD_NS / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin : watchdog
        #1;
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    end

    // ========================================================================
    // Case storage
    // ========================================================================

    logic [31:0] case_lengths [0:4];
    logic [51:0] case_regs    [0:MAX_REGS-1];
    logic [31:0] case_points  [0:MAX_POINTS-1];
    logic [63:0] case_beats   [0:MAX_BEATS-1];
    logic [31:0] case_expect  [0:MAX_EXPECT-1];
    logic [31:0] case_status  [0:3];
    logic [31:0] case_sweep   [0:2];

    int reg_count    = 0;
    int point_count  = 0;
    int beat_count   = 0;
    int expect_count = 0;
    int event_count  = 0;

    int point_event [0:MAX_POINTS-1];
    int beat_event  [0:MAX_BEATS-1];

    logic [31:0] case_volume_expect [0:3][0:MAX_VOLUME_WORDS-1];
    int          case_volume_words  [0:3];
    int          case_event_end     [0:3][0:MAX_EVENTS-1];
    longint      case_event_sweep   [0:3][0:MAX_EVENTS-1];
    bit          case_vis_written   [0:VIS_WORDS-1];
    int          vis_list           [0:MAX_REGS-1];
    int          vis_list_count     = 0;
    int          scratch_base       [0:3];
    int          loaded_cells       [0:3][0:63];
    int          loaded_cell_count  [0:3];

    function automatic string case_file(input string name);
        return {"tests/cases/", case_name, "/", name};
    endfunction

    int     events_seen   [0:3];
    int     kept          [0:3];
    int     last_cluster  [0:3];
    int     sizes         [0:3][0:31];
    longint costs         [0:2][0:3][0:MAX_EVENTS-1];
    longint totals        [0:2][0:3];
    int     flashes_in    [0:3];
    int     flash_events  [0:3];
    int     event_flashes [0:3][0:MAX_EVENTS-1];
    bit     beat_header   [0:MAX_BEATS-1];

    task load_case(input string name);
        int     handle;
        int     remaining;
        int     header_event;
        logic [31:0] word;
        logic [63:0] beat;
        int     v;
        int     index;
        longint slowest;

        case_name = name;
        handle = $fopen(case_file("lengths.hex"), "r");
        if (handle == 0)
            fail($sformatf("case %s: %s cannot be opened", name, case_file("lengths.hex")));
        $fclose(handle);

        for (int i = 0; i < 5; i++)
            case_lengths[i] = 32'd0;
        $readmemh(case_file("lengths.hex"), case_lengths);
        reg_count    = case_lengths[0];
        point_count  = case_lengths[1];
        beat_count   = case_lengths[2];
        expect_count = case_lengths[3];
        event_count  = case_lengths[4];
        if (reg_count > MAX_REGS || point_count > MAX_POINTS || beat_count > MAX_BEATS
            || expect_count > MAX_EXPECT || event_count > MAX_EVENTS || event_count == 0)
            fail($sformatf("case %s: sizes beyond the bench's arrays", name));

        if (reg_count > 0)
            $readmemh(case_file("regs.hex"), case_regs, 0, reg_count - 1);
        if (point_count > 0)
            $readmemh(case_file("points.hex"), case_points, 0, point_count - 1);
        if (beat_count > 0)
            $readmemh(case_file("flashes.hex"), case_beats, 0, beat_count - 1);
        if (expect_count > 0)
            $readmemh(case_file("expected.hex"), case_expect, 0, expect_count - 1);
        $readmemh(case_file("status.hex"), case_status);
        $readmemh(case_file("sweep.hex"), case_sweep);

        // Points: event of each word and cluster sizes after the drop rules
        for (int u = 0; u < VOLUMES; u++) begin
            events_seen[u]  = 0;
            kept[u]         = 0;
            last_cluster[u] = 0;
            for (int c = 0; c < 32; c++)
                sizes[u][c] = 0;
            for (int n = 0; n < 3; n++)
                totals[n][u] = 0;
        end
        for (int i = 0; i < point_count; i++) begin
            word = case_points[i];
            v = word[31:30];
            if (events_seen[v] >= event_count)
                fail($sformatf("case %s: points of volume %0d run past %0d events", name, v, event_count));
            point_event[i] = events_seen[v];
            if (word[29]) begin
                for (int n = 0; n < 3; n++) begin
                    costs[n][v][events_seen[v]] = 0;
                    for (int c = 0; c < 32; c++)
                        if (sizes[v][c] > 0)
                            costs[n][v][events_seen[v]] += (sizes[v][c] > (8 >> n)) ? sizes[v][c] : (8 >> n);
                end
                for (int c = 0; c < 32; c++)
                    sizes[v][c] = 0;
                kept[v] = 0;
                last_cluster[v] = 0;
                events_seen[v]++;
            end else if (kept[v] < MAX_EVENT_POINTS && !(kept[v] > 0 && int'(word[28:24]) < last_cluster[v])) begin
                kept[v]++;
                sizes[v][word[28:24]]++;
                last_cluster[v] = word[28:24];
            end
        end

        // Flash beats: event of each beat and the flashes kept
        remaining = 0;
        header_event = 0;
        for (int u = 0; u < VOLUMES; u++) begin
            flashes_in[u] = 0;
            flash_events[u] = 0;
        end
        v = 0;
        for (int i = 0; i < beat_count; i++) begin
            beat = case_beats[i];
            beat_header[i] = (remaining == 0);
            if (remaining > 0) begin
                beat_event[i] = header_event;
                remaining--;
            end else begin
                v = beat[63:62];
                if (flash_events[v] >= event_count)
                    fail($sformatf("case %s: flashes of volume %0d run past %0d events", name, v, event_count));
                beat_event[i] = flash_events[v];
                if (beat[61]) begin
                    event_flashes[v][flash_events[v]] = (flashes_in[v] > MAX_EVENT_FLASHES) ? MAX_EVENT_FLASHES : flashes_in[v];
                    flashes_in[v] = 0;
                    flash_events[v]++;
                end else begin
                    flashes_in[v]++;
                    header_event = flash_events[v];
                    remaining = 3;
                end
            end
        end
        if (remaining != 0)
            fail($sformatf("case %s: the flash stream ends inside a flash", name));

        for (int u = 0; u < VOLUMES; u++)
            if (events_seen[u] != event_count || flash_events[u] != event_count)
                fail($sformatf("case %s: volume %0d has %0d point events and %0d flash events, not %0d",
                               name, u, events_seen[u], flash_events[u], event_count));

        // Sweep cycles of each event, checked against sweep.hex
        for (int u = 0; u < VOLUMES; u++)
            for (int k = 0; k < event_count; k++) begin
                for (int n = 0; n < 3; n++)
                    totals[n][u] += costs[n][u][k] * event_flashes[u][k];
                case_event_sweep[u][k] = costs[SWEEP_COLUMN][u][k] * event_flashes[u][k];
            end
        for (int n = 0; n < 3; n++) begin
            slowest = 0;
            for (int u = 0; u < VOLUMES; u++)
                slowest = max2(slowest, totals[n][u]);
            if (slowest != longint'(case_sweep[n]))
                fail($sformatf("case %s: sweep cycles for a hold of %0d counted from the streams are %0d, sweep.hex gives %0d",
                               name, 8 >> n, slowest, case_sweep[n]));
        end

        // Expected words of each volume, in order
        for (int u = 0; u < VOLUMES; u++)
            case_volume_words[u] = 0;
        for (int u = 0; u < VOLUMES; u++)
            events_seen[u] = 0;
        for (int i = 0; i < expect_count; i++) begin
            word = case_expect[i];
            v = word[31:30];
            if (case_volume_words[v] >= MAX_VOLUME_WORDS)
                fail($sformatf("case %s: too many expected words", name));
            case_volume_expect[v][case_volume_words[v]] = word;
            case_volume_words[v]++;
            if (word[29]) begin
                if (events_seen[v] >= event_count)
                    fail($sformatf("case %s: volume %0d has more expected markers than events", name, v));
                case_event_end[v][events_seen[v]] = case_volume_words[v];
                events_seen[v]++;
            end
        end
        for (int u = 0; u < VOLUMES; u++)
            if (events_seen[u] != event_count)
                fail($sformatf("case %s: volume %0d has %0d expected markers, not %0d",
                               name, u, events_seen[u], event_count));

        // Visibility words that the case loads, and one unused voxel per volume
        for (int i = 0; i < VIS_WORDS; i++)
            case_vis_written[i] = 1'b0;
        vis_list_count = 0;
        for (int i = 0; i < reg_count; i++)
            if (case_regs[i][48] && case_regs[i][47:32] >= ADDR_VIS && case_regs[i][47:32] < ADDR_VIS + VIS_WORDS) begin
                index = int'(case_regs[i][47:32] - ADDR_VIS);
                if (!case_vis_written[index]) begin
                    vis_list[vis_list_count] = index;
                    vis_list_count++;
                end
                case_vis_written[index] = 1'b1;
            end
        if (vis_list_count == 0)
            fail($sformatf("case %s loads no visibility word", name));
        for (int u = 0; u < VOLUMES; u++) begin
            scratch_base[u] = -1;
            for (int x = 511; x >= 0 && scratch_base[u] < 0; x--) begin
                index = 2048 * u + 4 * x;
                if (!case_vis_written[index] && !case_vis_written[index + 1]
                    && !case_vis_written[index + 2] && !case_vis_written[index + 3])
                    scratch_base[u] = index;
            end
            if (scratch_base[u] < 0)
                fail($sformatf("case %s: volume %0d has no unused voxel", name, u));
        end

        // Cells (row, column) loaded in every drift bin
        for (int u = 0; u < VOLUMES; u++) begin
            loaded_cell_count[u] = 0;
            for (int site = 0; site < 64; site++) begin
                bit full;
                full = 1'b1;
                for (int bin = 0; bin < 8; bin++)
                    for (int w = 0; w < 4; w++)
                        if (!case_vis_written[2048 * u + 4 * (64 * bin + site) + w])
                            full = 1'b0;
                if (full) begin
                    loaded_cells[u][loaded_cell_count[u]] = site;
                    loaded_cell_count[u]++;
                end
            end
        end

        $display("case %s: %0d register accesses, %0d point words, %0d flash beats, %0d expected words, %0d events per volume",
                 name, reg_count, point_count, beat_count, expect_count, event_count);
    endtask

    // ========================================================================
    // Expected match words and the mr_ monitor
    // ========================================================================

    logic [31:0] expect_words [0:3][0:MAX_VOLUME_WORDS-1];
    int          expect_total [0:3];
    int          expect_head  [0:3];
    int          expect_start [0:3];
    int          expect_event [0:3];
    longint      marker_cycle     [0:3][0:MAX_EVENTS-1];
    longint      first_word_cycle [0:3][0:MAX_EVENTS-1];
    bit          checking      = 1'b0;
    int          matched_words = 0;
    int          ignored_words = 0;

    int  ready_mode      = READY_ALWAYS;
    int  ready_percent   = 75;
    bit  ready_low_phase = 1'b0;
    int  stretch_left    = 0;
    longint low_cycles   = 0;

    logic        mr_waiting = 1'b0;
    logic [31:0] mr_held    = 32'd0;

    function automatic void expect_clear();
        checking = 1'b0;
        for (int v = 0; v < VOLUMES; v++) begin
            expect_total[v] = 0;
            expect_head[v]  = 0;
            expect_start[v] = 0;
            expect_event[v] = 0;
        end
    endfunction

    function automatic void expect_push(input logic [31:0] word);
        int v;
        v = word[31:30];
        if (expect_total[v] >= MAX_VOLUME_WORDS)
            fail("bench: expectation list full");
        expect_words[v][expect_total[v]] = word;
        expect_total[v]++;
    endfunction

    // Words of the case's first events, with the tag moved on by tag_base
    function automatic void expect_case(input int limit, input int tag_base);
        logic [31:0] word;
        int          words;
        for (int v = 0; v < VOLUMES; v++) begin
            words = (limit >= event_count) ? case_volume_words[v] : case_event_end[v][limit - 1];
            for (int i = 0; i < words; i++) begin
                word = case_volume_expect[v][i];
                word[20:16] = word[20:16] + 5'(tag_base);
                expect_push(word);
            end
        end
    endfunction

    function automatic void expect_empty_events(input int tag);
        for (int v = 0; v < VOLUMES; v++)
            expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(tag), 16'd0});
    endfunction

    function automatic bit expect_done();
        for (int v = 0; v < VOLUMES; v++)
            if (expect_head[v] < expect_total[v])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void check_match_word(input logic [31:0] word, input longint when);
        int v;
        v = word[31:30];
        if (expect_head[v] >= expect_total[v])
            fail($sformatf("unexpected match word %s on mr_: volume %0d had all %0d expected words",
                           describe(word), v, expect_total[v]));
        if (word !== expect_words[v][expect_head[v]])
            fail($sformatf("mr_ word %0d of volume %0d (event %0d) is %s, expected %s",
                           expect_head[v], v, expect_event[v], describe(word), describe(expect_words[v][expect_head[v]])));
        if (expect_head[v] == expect_start[v] && expect_event[v] < MAX_EVENTS)
            first_word_cycle[v][expect_event[v]] = when;
        if (word[29]) begin
            if (expect_event[v] < MAX_EVENTS)
                marker_cycle[v][expect_event[v]] = when;
            expect_event[v]++;
            expect_start[v] = expect_head[v] + 1;
        end
        expect_head[v]++;
        matched_words++;
    endfunction

    // Ready, hold rule and word check share one process, so mr_ready is settled when a word is judged
    always @(negedge clk) begin
        case (ready_mode)
            READY_ALWAYS:
                mr_ready = 1'b1;
            READY_RANDOM:
                mr_ready = (draw(RNG_READY, 100) < ready_percent);
            default: begin
                if (stretch_left <= 0) begin
                    ready_low_phase = !ready_low_phase;
                    stretch_left = ready_low_phase ? 2000 + int'(draw(RNG_READY, 4001)) : 500 + int'(draw(RNG_READY, 2501));
                end
                stretch_left--;
                mr_ready = ready_low_phase ? 1'b0 : (draw(RNG_READY, 100) < 50);
                if (ready_low_phase)
                    low_cycles++;
            end
        endcase

        if (rst_n && core_high_edges >= 4 && mr_waiting && !(mr_valid && mr_data === mr_held))
            fail($sformatf("mr_ word %s was withdrawn or changed before it was taken (now valid %0d data %08h)",
                           describe(mr_held), mr_valid, mr_data));
        mr_waiting = mr_valid && !mr_ready;
        mr_held    = mr_data;

        if (mr_valid && mr_ready) begin
            if (checking)
                check_match_word(mr_data, cycle + 1);
            else
                ignored_words++;
        end
    end

    // ========================================================================
    // Reset monitors
    // ========================================================================

    int  core_low_edges  = 0;
    int  core_high_edges = 0;
    int  reg_low_edges   = 0;
    logic reg_ack_before = 1'b0;
    logic reg_req_before = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low_edges  = core_low_edges + 1;
            core_high_edges = 0;
        end else begin
            core_low_edges  = 0;
            core_high_edges = core_high_edges + 1;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n)
            reg_low_edges = reg_low_edges + 1;
        else
            reg_low_edges = 0;
    end

    // The synchronizer takes two edges to assert the reset, then every port must be idle
    always @(negedge clk) begin
        if (!rst_n && core_low_edges >= 2 && (pt_ready !== 1'b0 || fl_ready !== 1'b0 || mr_valid !== 1'b0))
            fail($sformatf("a stream port is active %0d clk edges into rst_n (pt_ready %0d fl_ready %0d mr_valid %0d)",
                           core_low_edges, pt_ready, fl_ready, mr_valid));
    end

    always @(negedge reg_clk) begin
        if (!reg_rst_n && reg_low_edges >= 2 && reg_ack !== 1'b0)
            fail($sformatf("reg_ack is high %0d reg_clk edges into reg_rst_n", reg_low_edges));
        if (reg_rst_n && reg_low_edges == 0 && reg_ack && !reg_ack_before && !reg_req_before)
            fail("reg_ack rose with no request raised");
        reg_ack_before = reg_ack;
        reg_req_before = reg_req;
    end

    // ========================================================================
    // Point and flash sources
    // ========================================================================

    int  case_passes       = 1;
    int  point_mode        = MODE_CASE;
    int  point_limit       = 0;
    bit  point_go          = 1'b0;
    bit  point_stop        = 1'b0;
    bit  point_busy        = 1'b0;
    int  point_gap_percent = 0;
    int  point_gap_max     = 1;
    bit  point_first_check = 1'b0;
    int  points_sent       = 0;
    logic [31:0] point_list [0:MAX_LIST-1];
    int  point_list_count  = 0;

    int  flash_mode        = MODE_CASE;
    int  flash_limit       = 0;
    bit  flash_go          = 1'b0;
    bit  flash_stop        = 1'b0;
    bit  flash_busy        = 1'b0;
    int  flash_gap_percent = 0;
    int  flash_gap_max     = 1;
    bit  flash_first_check = 1'b0;
    int  beats_sent        = 0;
    logic [63:0] flash_list [0:MAX_LIST-1];
    int  flash_list_count  = 0;

    longint point_marker_cycle [0:3][0:MAX_EVENTS-1];
    longint flash_marker_cycle [0:3][0:MAX_EVENTS-1];
    longint core_release_cycle = 0;
    int     first_edge_max     = 0;
    int     random_cluster [0:3];

    function automatic void note_first_transfer(input string port);
        int edge_number;
        edge_number = int'(cycle - core_release_cycle) + 1;
        if (edge_number > FIRST_TRANSFER_EDGES)
            fail($sformatf("%s took its first word after rst_n at clk edge %0d, later than edge %0d",
                           port, edge_number, FIRST_TRANSFER_EDGES));
        if (edge_number > first_edge_max)
            first_edge_max = edge_number;
    endfunction

    // Entered at a falling edge; returns at the falling edge after the word has gone
    task automatic offer_point(input logic [31:0] word, output bit taken);
        int gap;
        taken = 1'b0;
        if (point_gap_percent > 0 && draw(RNG_POINT, 100) < point_gap_percent) begin
            gap = 1 + int'(draw(RNG_POINT, point_gap_max));
            pt_valid = 1'b0;
            repeat (gap) begin
                pt_data = draw_word(RNG_JUNK);
                @(negedge clk);
                if (point_stop)
                    return;
            end
        end
        pt_valid = 1'b1;
        pt_data  = word;
        while (!pt_ready) begin
            @(negedge clk);
            if (point_stop)
                return;
        end
        taken = 1'b1;
        if (point_first_check) begin
            note_first_transfer("pt_");
            point_first_check = 1'b0;
        end
        points_sent++;
        @(negedge clk);
    endtask

    task automatic offer_beat(input logic [63:0] beat, output bit taken);
        int gap;
        taken = 1'b0;
        if (flash_gap_percent > 0 && draw(RNG_FLASH, 100) < flash_gap_percent) begin
            gap = 1 + int'(draw(RNG_FLASH, flash_gap_max));
            fl_valid = 1'b0;
            repeat (gap) begin
                fl_data = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                @(negedge clk);
                if (flash_stop)
                    return;
            end
        end
        fl_valid = 1'b1;
        fl_data  = beat;
        while (!fl_ready) begin
            @(negedge clk);
            if (flash_stop)
                return;
        end
        taken = 1'b1;
        if (flash_first_check) begin
            note_first_transfer("fl_");
            flash_first_check = 1'b0;
        end
        beats_sent++;
        @(negedge clk);
    endtask

    function automatic logic [31:0] random_point();
        int v;
        logic [31:0] junk;
        v = draw(RNG_TRAFFIC, 4);
        junk = draw_word(RNG_TRAFFIC);
        if (draw(RNG_TRAFFIC, 40) == 0) begin
            random_cluster[v] = 0;
            return {2'(v), 1'b1, junk[28:0]};
        end
        if (draw(RNG_TRAFFIC, 6) == 0 && random_cluster[v] < 31)
            random_cluster[v]++;
        if (draw(RNG_TRAFFIC, 80) == 0)
            random_cluster[v] = draw(RNG_TRAFFIC, 32);
        return {2'(v), 1'b0, 5'(random_cluster[v]), junk[23:0]};
    endfunction

    initial begin : point_source
        bit taken;
        for (int v = 0; v < VOLUMES; v++)
            random_cluster[v] = 0;
        forever begin
            wait (point_go);
            point_busy = 1'b1;
            @(negedge clk);
            case (point_mode)
                MODE_CASE:
                    for (int pass = 0; pass < case_passes && !point_stop; pass++)
                        for (int i = 0; i < point_count && !point_stop; i++)
                            if (point_event[i] < point_limit) begin
                                offer_point(case_points[i], taken);
                                if (taken && case_points[i][29] && pass * event_count + point_event[i] < MAX_EVENTS)
                                    point_marker_cycle[case_points[i][31:30]][pass * event_count + point_event[i]] = cycle;
                            end
                MODE_LIST:
                    for (int i = 0; i < point_list_count && !point_stop; i++)
                        offer_point(point_list[i], taken);
                default:
                    while (!point_stop)
                        offer_point(random_point(), taken);
            endcase
            pt_valid   = 1'b0;
            point_go   = 1'b0;
            point_stop = 1'b0;
            point_busy = 1'b0;
        end
    end

    initial begin : flash_source
        bit taken;
        logic [63:0] header;
        forever begin
            wait (flash_go);
            flash_busy = 1'b1;
            @(negedge clk);
            case (flash_mode)
                MODE_CASE:
                    for (int pass = 0; pass < case_passes && !flash_stop; pass++)
                        for (int i = 0; i < beat_count && !flash_stop; i++)
                            if (beat_event[i] < flash_limit) begin
                                offer_beat(case_beats[i], taken);
                                if (taken && beat_header[i] && case_beats[i][61] && pass * event_count + beat_event[i] < MAX_EVENTS)
                                    flash_marker_cycle[case_beats[i][63:62]][pass * event_count + beat_event[i]] = cycle;
                            end
                MODE_LIST:
                    for (int i = 0; i < flash_list_count && !flash_stop; i++)
                        offer_beat(flash_list[i], taken);
                default:
                    while (!flash_stop) begin
                        header = {draw_word(RNG_TRAFFIC), draw_word(RNG_TRAFFIC)};
                        header[61] = (draw(RNG_TRAFFIC, 5) == 0);
                        offer_beat(header, taken);
                        if (!header[61])
                            for (int b = 0; b < 3 && !flash_stop; b++)
                                offer_beat({draw_word(RNG_TRAFFIC), draw_word(RNG_TRAFFIC)}, taken);
                    end
            endcase
            fl_valid   = 1'b0;
            flash_go   = 1'b0;
            flash_stop = 1'b0;
            flash_busy = 1'b0;
        end
    end

    task automatic start_points(input int mode, input int limit);
        wait (!point_busy && !point_go);
        point_mode = mode;
        point_limit = limit;
        point_stop = 1'b0;
        point_go = 1'b1;
    endtask

    task automatic start_flashes(input int mode, input int limit);
        wait (!flash_busy && !flash_go);
        flash_mode = mode;
        flash_limit = limit;
        flash_stop = 1'b0;
        flash_go = 1'b1;
    endtask

    task automatic stop_sources();
        if (point_go || point_busy)
            point_stop = 1'b1;
        if (flash_go || flash_busy)
            flash_stop = 1'b1;
        wait (!point_go && !point_busy && !flash_go && !flash_busy);
    endtask

    // Marker words carry junk in the fields that a marker ignores
    function automatic logic [31:0] marked_point(input int v);
        logic [31:0] word;
        word = draw_word(RNG_JUNK);
        word[31:29] = {2'(v), 1'b1};
        return word;
    endfunction

    function automatic logic [31:0] plain_point(input int v, input int cluster);
        logic [31:0] word;
        word = draw_word(RNG_JUNK);
        word[31:24] = {2'(v), 1'b0, 5'(cluster)};
        return word;
    endfunction

    // One empty event in every volume, in a random volume order
    function automatic void build_empty_events();
        int order [0:3];
        int j;
        int swap;
        for (int v = 0; v < VOLUMES; v++)
            order[v] = v;
        for (int v = VOLUMES - 1; v > 0; v--) begin
            j = draw(RNG_MAIN, v + 1);
            swap = order[v];
            order[v] = order[j];
            order[j] = swap;
        end
        for (int v = 0; v < VOLUMES; v++) begin
            point_list[v] = marked_point(order[v]);
            flash_list[v] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
            flash_list[v][63:61] = {2'(order[VOLUMES - 1 - v]), 1'b1};
        end
        point_list_count = VOLUMES;
        flash_list_count = VOLUMES;
    endfunction

    function automatic void set_gaps(input int percent, input int longest);
        point_gap_percent = percent;
        point_gap_max     = longest;
        flash_gap_percent = percent;
        flash_gap_max     = longest;
    endfunction

    // ========================================================================
    // Register host and register model
    // ========================================================================

    bit     host_in_use      = 1'b0;
    int     core_epoch       = 0;
    int     reset_epoch      = 0;
    real    last_reset_end   = -1.0e9;
    real    ack_rise_ns      = 0.0;
    real    access_start_ns  = 0.0;
    real    last_access_span = 0.0;
    real    host_edge_ns     = -1.0;
    int     accesses         = 0;
    int     aborted_accesses = 0;
    int     overlapped_accesses = 0;
    int     worst_ack_cycles = 0;
    int     worst_recovery_cycles = 0;
    int     worst_overlap_cycles  = 0;

    // Top registers: DRIFT_SCALE, DRIFT_BASE, LIGHT_YIELD[0..3]
    logic [31:0] top_value     [0:5];
    logic [31:0] top_prior     [0:5];
    logic [31:0] top_alt       [0:5];
    bit          top_alt_valid [0:5];
    logic [31:0] top_case      [0:5];

    logic [31:0] vis_value     [0:VIS_WORDS-1];
    bit          vis_known     [0:VIS_WORDS-1];
    logic [31:0] vis_alt       [0:VIS_WORDS-1];
    bit          vis_alt_valid [0:VIS_WORDS-1];

    logic [31:0] status_floor   [0:3];
    logic [31:0] status_ceiling [0:3];
    bit          status_ceiling_valid = 1'b0;

    always @(posedge reg_ack)
        ack_rise_ns = $realtime;

    function automatic int address_kind(input logic [15:0] address);
        if (address == ADDR_ID)
            return KIND_ID;
        if (address == ADDR_DRIFT_SCALE || address == ADDR_DRIFT_BASE
            || (address >= ADDR_LIGHT_YIELD && address < ADDR_LIGHT_YIELD + 4))
            return KIND_TOP;
        if (address >= ADDR_STATUS && address < ADDR_STATUS + 4)
            return KIND_STATUS;
        if (address >= ADDR_VIS && address < ADDR_VIS + VIS_WORDS)
            return KIND_VIS;
        return KIND_UNLISTED;
    endfunction

    function automatic int top_index(input logic [15:0] address);
        if (address == ADDR_DRIFT_SCALE)
            return 0;
        if (address == ADDR_DRIFT_BASE)
            return 1;
        return 2 + int'(address - ADDR_LIGHT_YIELD);
    endfunction

    function automatic logic [15:0] top_address(input int index);
        if (index == 0)
            return ADDR_DRIFT_SCALE;
        if (index == 1)
            return ADDR_DRIFT_BASE;
        return ADDR_LIGHT_YIELD + 16'(index - 2);
    endfunction

    function automatic logic [31:0] top_mask(input int index);
        if (index == 0)
            return 32'h0000_FFFF;
        if (index == 1)
            return 32'h0000_07FF;
        return 32'h0000_00FF;
    endfunction

    function automatic logic [15:0] random_unlisted(input int stream);
        int choice;
        choice = draw(stream, 4);
        case (choice)
            0:       return 16'h0003 + 16'(draw(stream, 13));
            1:       return 16'h0014 + 16'(draw(stream, 12));
            2:       return 16'h0024 + 16'(draw(stream, 16'h0FDC));
            default: return 16'h3000 + 16'(draw(stream, 16'hD000));
        endcase
    endfunction

    function automatic logic [15:0] random_known_vis(input int stream);
        return ADDR_VIS + 16'(vis_list[draw(stream, vis_list_count)]);
    endfunction

    function automatic logic [15:0] random_scratch(input int stream);
        return ADDR_VIS + 16'(scratch_base[draw(stream, 4)] + int'(draw(stream, 4)));
    endfunction

    function automatic void model_power_up();
        for (int i = 0; i < 6; i++) begin
            top_value[i]     = 32'd0;
            top_prior[i]     = 32'd0;
            top_alt_valid[i] = 1'b0;
            top_alt[i]       = 32'd0;
            top_case[i]      = 32'd0;
        end
        for (int i = 0; i < VIS_WORDS; i++) begin
            vis_known[i]     = 1'b0;
            vis_alt_valid[i] = 1'b0;
            vis_value[i]     = 32'd0;
            vis_alt[i]       = 32'd0;
        end
        for (int v = 0; v < VOLUMES; v++)
            status_floor[v] = 32'd0;
        status_ceiling_valid = 1'b0;
    endfunction

    function automatic void model_core_reset();
        for (int i = 0; i < 6; i++) begin
            top_prior[i] = top_value[i];
            top_value[i] = 32'd0;
        end
        for (int v = 0; v < VOLUMES; v++)
            status_floor[v] = 32'd0;
        status_ceiling_valid = 1'b0;
    endfunction

    // Four-phase access on reg_clk, driven and sampled at falling edges
    task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit done, output bit overlapped);
        int  count;
        int  epoch;
        int  any_epoch;
        bit  recovering;
        real span;
        int  span_cycles;

        if (host_in_use)
            fail("bench: two register accesses at once");
        host_in_use = 1'b1;
        done = 1'b0;
        overlapped = 1'b0;
        rdata = 32'd0;

        // Back-to-back accesses start at the falling edge where the last one ended
        if ($realtime != host_edge_ns)
            @(negedge reg_clk);
        count = 0;
        while (!reg_rst_n || reg_ack) begin
            @(negedge reg_clk);
            count++;
            if (count > ACK_TIMEOUT_REG_CYCLES)
                fail("reg_ack stays high with no request");
        end

        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = write ? data : draw_word(RNG_JUNK);
        epoch = core_epoch;
        any_epoch = reset_epoch;
        recovering = ($realtime - last_reset_end) < RECOVERY_NS;
        access_start_ns = $realtime;
        accesses++;

        count = 0;
        forever begin
            @(negedge reg_clk);
            count++;
            if (!reg_rst_n) begin
                reg_req = 1'b0;
                aborted_accesses++;
                host_in_use = 1'b0;
                return;
            end
            if (reg_ack)
                break;
            if (count > ACK_TIMEOUT_REG_CYCLES)
                fail($sformatf("no reg_ack for the %s of %04h within %0d reg_clk cycles",
                               write ? "write" : "read", address, ACK_TIMEOUT_REG_CYCLES));
        end
        if (count == 1)
            fail($sformatf("reg_ack for %04h rose in the cycle its request was raised", address));

        rdata = reg_rdata;
        span = ack_rise_ns - access_start_ns;
        span_cycles = int'($ceil(span / REG_PERIOD_NS - 0.001));
        overlapped = (epoch != core_epoch);
        if (overlapped) begin
            overlapped_accesses++;
            if (span_cycles > worst_overlap_cycles)
                worst_overlap_cycles = span_cycles;
        end else if (any_epoch != reset_epoch || recovering) begin
            if (span_cycles > worst_recovery_cycles)
                worst_recovery_cycles = span_cycles;
            if (span_cycles > RECOVERY_REG_CYCLES)
                fail($sformatf("the %s of %04h after a reset took %0d reg_clk cycles, more than %0d",
                               write ? "write" : "read", address, span_cycles, RECOVERY_REG_CYCLES));
        end else begin
            if (span_cycles > worst_ack_cycles)
                worst_ack_cycles = span_cycles;
            if (span > ACCESS_REG_CYCLES * REG_PERIOD_NS + 0.001 || span > ACCESS_CLK_CYCLES * clk_period + 0.001)
                fail($sformatf("the %s of %04h took %0.1f ns (%0d reg_clk cycles), beyond %0d reg_clk and %0d clk cycles",
                               write ? "write" : "read", address, span, span_cycles, ACCESS_REG_CYCLES, ACCESS_CLK_CYCLES));
        end

        reg_req   = 1'b0;
        reg_write = draw(RNG_JUNK, 2);
        reg_addr  = draw_word(RNG_JUNK);
        reg_wdata = draw_word(RNG_JUNK);
        count = 0;
        forever begin
            @(negedge reg_clk);
            count++;
            if (!reg_rst_n || !reg_ack)
                break;
            if (!write && reg_rdata !== rdata)
                fail($sformatf("reg_rdata of %04h changed from %08h to %08h while reg_ack was high",
                               address, rdata, reg_rdata));
            if (count > ACK_TIMEOUT_REG_CYCLES)
                fail($sformatf("reg_ack for %04h does not fall", address));
        end
        last_access_span = $realtime - access_start_ns;
        host_edge_ns = $realtime;
        overlapped = (epoch != core_epoch);
        done = 1'b1;
        host_in_use = 1'b0;
    endtask

    // Model update after a write; done is 0 when reg_rst_n cut the access
    function automatic void apply_write(input logic [15:0] address, input logic [31:0] data,
                                        input bit done, input bit overlapped);
        int kind;
        int i;
        kind = address_kind(address);
        if (kind == KIND_TOP) begin
            i = top_index(address);
            if (!done || overlapped) begin
                top_alt[i] = data & top_mask(i);
                top_alt_valid[i] = 1'b1;
            end else begin
                top_value[i] = data & top_mask(i);
                top_alt_valid[i] = 1'b0;
            end
        end else if (kind == KIND_VIS) begin
            i = int'(address - ADDR_VIS);
            if (!done) begin
                vis_alt[i] = data;
                vis_alt_valid[i] = vis_known[i];
                if (!vis_known[i]) begin
                    vis_value[i] = data;
                    vis_known[i] = 1'b0;
                end
            end else begin
                vis_value[i] = data;
                vis_known[i] = 1'b1;
                vis_alt_valid[i] = 1'b0;
            end
        end else if (kind == KIND_STATUS) begin
            i = int'(address - ADDR_STATUS);
            status_floor[i] = 32'd0;
            if (!done)
                status_ceiling_valid = 1'b0;
        end
    endfunction

    function automatic void check_read(input logic [15:0] address, input logic [31:0] value, input bit overlapped);
        int kind;
        int i;
        kind = address_kind(address);
        case (kind)
            KIND_ID:
                if (value !== ID_VALUE)
                    fail($sformatf("ID read %08h, expected %08h", value, ID_VALUE));
            KIND_TOP: begin
                i = top_index(address);
                if (value === top_value[i])
                    top_alt_valid[i] = 1'b0;
                else if (top_alt_valid[i] && value === top_alt[i]) begin
                    top_value[i] = top_alt[i];
                    top_alt_valid[i] = 1'b0;
                end else if (!(overlapped && value === top_prior[i]))
                    fail($sformatf("register %04h read %08h, expected %08h%s", address, value, top_value[i],
                                   top_alt_valid[i] ? $sformatf(" or %08h", top_alt[i]) : ""));
            end
            KIND_STATUS: begin
                i = int'(address - ADDR_STATUS);
                if (value[31:24] !== 8'd0)
                    fail($sformatf("STATUS[%0d] read %08h with bits 31:24 set", i, value));
                if (!overlapped) begin
                    for (int b = 0; b < 3; b++) begin
                        if (value[8*b +: 8] < status_floor[i][8*b +: 8])
                            fail($sformatf("STATUS[%0d] read %08h, a count fell below the earlier %08h", i, value, status_floor[i]));
                        if (status_ceiling_valid && value[8*b +: 8] > status_ceiling[i][8*b +: 8])
                            fail($sformatf("STATUS[%0d] read %08h, a count passed the case's final %08h", i, value, status_ceiling[i]));
                    end
                    status_floor[i] = value;
                end
            end
            KIND_VIS: begin
                i = int'(address - ADDR_VIS);
                if (vis_known[i]) begin
                    if (value === vis_value[i])
                        vis_alt_valid[i] = 1'b0;
                    else if (vis_alt_valid[i] && value === vis_alt[i]) begin
                        vis_value[i] = vis_alt[i];
                        vis_alt_valid[i] = 1'b0;
                    end else
                        fail($sformatf("VIS word %04h read %08h, expected %08h%s", address, value, vis_value[i],
                                       vis_alt_valid[i] ? $sformatf(" or %08h", vis_alt[i]) : ""));
                end
            end
            default:
                if (value !== 32'd0)
                    fail($sformatf("unlisted address %04h read %08h, expected 0", address, value));
        endcase
    endfunction

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit done;
        bit overlapped;
        reg_access(1'b1, address, data, rdata, done, overlapped);
        apply_write(address, data, done, overlapped);
    endtask

    task automatic read_register(input logic [15:0] address);
        logic [31:0] rdata;
        bit done;
        bit overlapped;
        reg_access(1'b0, address, 32'd0, rdata, done, overlapped);
        if (done)
            check_read(address, rdata, overlapped);
    endtask

    task automatic read_exact(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] rdata;
        bit done;
        bit overlapped;
        reg_access(1'b0, address, 32'd0, rdata, done, overlapped);
        if (!done)
            fail($sformatf("%s: the read of %04h was cut", what, address));
        if (rdata !== expected)
            fail($sformatf("%s: %04h read %08h, expected %08h", what, address, rdata, expected));
    endtask

    // Accesses of regs.hex, all or the constants (below the table) or the rest
    task automatic load_registers(input int part);
        logic [15:0] address;
        logic [31:0] data;
        bit          write;
        bit          constant;
        for (int i = 0; i < reg_count; i++) begin
            write    = case_regs[i][48];
            address  = case_regs[i][47:32];
            data     = case_regs[i][31:0];
            constant = write && address < ADDR_VIS;
            if (part == LOAD_CONSTANTS && !constant)
                continue;
            if (part == LOAD_TABLE && constant)
                continue;
            if (write) begin
                write_register(address, data);
                if (address_kind(address) == KIND_TOP)
                    top_case[top_index(address)] = data & top_mask(top_index(address));
            end else
                read_exact(address, data, $sformatf("regs.hex line %0d", i + 1));
        end
    endtask

    // Every register that rst_n clears must read 0, and the table must be
    // intact; STATUS may already count drops of traffic that follows the reset
    task automatic check_after_core_reset(input int table_reads, input bit exact_status);
        read_exact(ADDR_ID, ID_VALUE, "ID after rst_n");
        for (int i = 0; i < 6; i++)
            read_register(top_address(i));
        for (int v = 0; v < VOLUMES; v++)
            if (exact_status)
                read_exact(ADDR_STATUS + 16'(v), 32'd0, "STATUS after rst_n");
            else
                read_register(ADDR_STATUS + 16'(v));
        for (int n = 0; n < table_reads; n++)
            read_register(random_known_vis(RNG_MAIN));
    endtask

    task automatic check_constants_loaded();
        for (int i = 0; i < 6; i++)
            read_exact(top_address(i), top_case[i], "constant");
    endtask

    // ========================================================================
    // Background register traffic
    // ========================================================================

    int  host_mode       = HOST_READS;
    bit  host_go         = 1'b0;
    bit  host_stop       = 1'b0;
    bit  host_busy       = 1'b0;
    int  host_idle_max   = 16;
    int  host_operations = 0;
    int  low_reads       = 0;

    task automatic host_operation();
        int          r;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        bit          done;
        bit          overlapped;
        bit          low_at_start;
        r = draw(RNG_HOST, 100);
        case (host_mode)
            HOST_READS, HOST_LOW_READS: begin
                low_at_start = ready_low_phase && !mr_ready;
                if (r < 40)
                    address = random_known_vis(RNG_HOST);
                else if (r < 55)
                    address = top_address(draw(RNG_HOST, 6));
                else if (r < 65)
                    address = ADDR_ID;
                else if (r < 75)
                    address = random_unlisted(RNG_HOST);
                else
                    address = ADDR_STATUS + 16'(draw(RNG_HOST, 4));
                if (r >= 85) begin
                    address = random_scratch(RNG_HOST);
                    data = draw_word(RNG_HOST);
                    write_register(address, data);
                    if (!host_stop)
                        read_register(address);
                end else begin
                    reg_access(1'b0, address, 32'd0, rdata, done, overlapped);
                    if (done)
                        check_read(address, rdata, overlapped);
                    if (done && low_at_start && ready_low_phase)
                        low_reads++;
                end
            end
            HOST_FULL: begin
                if (r < 25)
                    read_register(random_known_vis(RNG_HOST));
                else if (r < 35)
                    read_register(top_address(draw(RNG_HOST, 6)));
                else if (r < 40)
                    read_register(ADDR_ID);
                else if (r < 45)
                    read_register(random_unlisted(RNG_HOST));
                else if (r < 50)
                    read_register(ADDR_STATUS + 16'(draw(RNG_HOST, 4)));
                else if (r < 65) begin
                    address = random_known_vis(RNG_HOST);
                    write_register(address, vis_value[address - ADDR_VIS]);
                end else if (r < 75) begin
                    address = top_address(draw(RNG_HOST, 6));
                    write_register(address, top_value[top_index(address)]);
                end else if (r < 85) begin
                    address = random_unlisted(RNG_HOST);
                    write_register(address, draw_word(RNG_HOST));
                    if (!host_stop)
                        read_register(address);
                end else if (r < 90) begin
                    write_register(ADDR_ID, draw_word(RNG_HOST));
                    if (!host_stop)
                        read_register(ADDR_ID);
                end else begin
                    address = random_scratch(RNG_HOST);
                    write_register(address, draw_word(RNG_HOST));
                    if (!host_stop)
                        read_register(address);
                end
            end
            default: begin
                if (r < 20)
                    read_register(draw_word(RNG_HOST));
                else if (r < 35)
                    read_register(random_known_vis(RNG_HOST));
                else if (r < 55) begin
                    address = top_address(draw(RNG_HOST, 6));
                    write_register(address, draw_word(RNG_HOST));
                end else if (r < 65)
                    write_register(ADDR_STATUS + 16'(draw(RNG_HOST, 4)), draw_word(RNG_HOST));
                else if (r < 85)
                    write_register(random_scratch(RNG_HOST), draw_word(RNG_HOST));
                else
                    write_register(random_unlisted(RNG_HOST), draw_word(RNG_HOST));
            end
        endcase
        host_operations++;
    endtask

    initial begin : background_host
        int idle;
        forever begin
            wait (host_go);
            host_busy = 1'b1;
            while (!host_stop) begin
                idle = draw(RNG_HOST, host_idle_max + 1);
                for (int i = 0; i < idle && !host_stop; i++)
                    @(negedge reg_clk);
                if (host_mode == HOST_LOW_READS)
                    while (!host_stop && !(ready_low_phase && !mr_ready))
                        @(negedge reg_clk);
                if (!host_stop && reg_rst_n)
                    host_operation();
                else if (!host_stop)
                    @(negedge reg_clk);
            end
            host_go   = 1'b0;
            host_stop = 1'b0;
            host_busy = 1'b0;
        end
    end

    task automatic start_host(input int mode);
        wait (!host_busy && !host_go);
        host_mode = mode;
        host_stop = 1'b0;
        host_go = 1'b1;
    endtask

    task automatic stop_host();
        if (host_go || host_busy)
            host_stop = 1'b1;
        wait (!host_go && !host_busy);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    int  core_resets = 0;
    int  reg_resets  = 0;
    real core_reset_ns;

    // A delay into the current clk cycle that keeps an edge of rst_n and its
    // release away from the rising clk edge, so that no sample meets a race
    function automatic real core_phase();
        real phase;
        real rise;
        real half;
        half = clk_period / 2.0;
        for (int tries = 0; tries < 100; tries++) begin
            phase = 0.3 + real'(draw(RNG_MAIN, 10000)) / 10000.0 * (clk_period - 0.6);
            rise  = phase + core_reset_ns;
            rise  = rise - clk_period * $floor(rise / clk_period);
            if ((phase < half - 0.3 || phase > half + 0.3) && (rise < half - 0.3 || rise > half + 0.3)
                && rise > 0.3 && rise < clk_period - 0.3)
                return phase;
        end
        return 1.0;
    endfunction

    // Distance from a time to the nearest rising edge of reg_clk
    function automatic real reg_edge_distance(input real when);
        real offset;
        offset = when - reg_clock_phase - REG_PERIOD_NS / 2.0;
        offset = offset - REG_PERIOD_NS * $floor(offset / REG_PERIOD_NS);
        return (offset < REG_PERIOD_NS - offset) ? offset : REG_PERIOD_NS - offset;
    endfunction

    // A core phase that also keeps reg_rst_n, asserted at the same moment, off a reg_clk edge
    function automatic real joint_phase();
        real phase;
        for (int tries = 0; tries < 100; tries++) begin
            phase = core_phase();
            if (reg_edge_distance($realtime + phase) > 0.3)
                return phase;
        end
        return phase;
    endfunction

    function automatic real reg_phase();
        real phase;
        phase = 1.0 + real'(draw(RNG_MAIN, 10000)) / 10000.0 * 38.0;
        if (phase > 19.0 && phase < 21.0)
            phase = phase + 3.0;
        return phase;
    endfunction

    // Core reset at its minimum length; the sources stop, and words in flight are lost
    task automatic begin_core_reset();
        rst_n = 1'b0;
        core_epoch++;
        reset_epoch++;
        core_resets++;
        checking = 1'b0;
        if (point_go || point_busy)
            point_stop = 1'b1;
        if (flash_go || flash_busy)
            flash_stop = 1'b1;
        model_core_reset();
    endtask

    task automatic end_core_reset();
        rst_n = 1'b1;
        core_release_cycle = cycle;
        last_reset_end = $realtime;
    endtask

    task automatic pulse_core_reset();
        @(negedge clk);
        #(core_phase());
        begin_core_reset();
        #(core_reset_ns);
        end_core_reset();
    endtask

    task automatic pulse_reg_reset();
        reg_rst_n = 1'b0;
        reset_epoch++;
        reg_resets++;
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
        last_reset_end = $realtime;
    endtask

    task automatic power_up();
        model_power_up();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
        repeat (REG_RESET_CYCLES + 2) @(negedge reg_clk);
        #(reg_phase());
        reg_rst_n = 1'b1;
        @(negedge clk);
        #(core_phase());
        end_core_reset();
        repeat (8) @(negedge clk);
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================

    // Waits for every expected word, then a quiet stretch in which no more may come
    task automatic wait_results(input longint timeout_cycles, input string what, input int quiet_cycles = 400);
        longint start;
        start = cycle;
        while (!expect_done()) begin
            @(negedge clk);
            if (cycle - start > timeout_cycles) begin
                for (int v = 0; v < VOLUMES; v++)
                    $display("  volume %0d: %0d of %0d words seen%s", v, expect_head[v], expect_total[v],
                             (expect_head[v] < expect_total[v])
                             ? $sformatf(", next %s", describe(expect_words[v][expect_head[v]])) : "");
                $display("  sources: %0d point words and %0d flash beats taken; pt_valid %0d pt_ready %0d fl_valid %0d fl_ready %0d mr_valid %0d",
                         points_sent, beats_sent, pt_valid, pt_ready, fl_valid, fl_ready, mr_valid);
                fail($sformatf("%s: match words missing after %0d clk cycles", what, timeout_cycles));
            end
        end
        wait (!point_busy && !point_go && !flash_busy && !flash_go);
        repeat (quiet_cycles) @(negedge clk);
    endtask

    function automatic longint case_timeout();
        return 100000 + 12000 * longint'(event_count * case_passes) * ((ready_mode == READY_BACKPRESSURE) ? 4 : 1);
    endfunction

    logic [31:0] status_expected [0:3];

    // The case's first events, sent passes times over; tags run on across passes
    function automatic void arm_case(input int limit, input int tag_base, input int passes);
        int events;
        events = (limit < event_count) ? limit : event_count;
        case_passes = passes;
        expect_clear();
        for (int v = 0; v < VOLUMES; v++)
            status_expected[v] = 32'd0;
        for (int pass = 0; pass < passes; pass++) begin
            expect_case(limit, tag_base + pass * events);
            for (int v = 0; v < VOLUMES; v++)
                status_expected[v] = add_counts(status_expected[v], case_status[v]);
        end
        checking = 1'b1;
        for (int v = 0; v < VOLUMES; v++)
            status_ceiling[v] = status_expected[v];
        status_ceiling_valid = (limit >= event_count);
    endfunction

    function automatic int seen_words();
        int total;
        total = 0;
        for (int v = 0; v < VOLUMES; v++)
            total += expect_head[v];
        return total;
    endfunction

    function automatic int expected_words();
        int total;
        total = 0;
        for (int v = 0; v < VOLUMES; v++)
            total += expect_total[v];
        return total;
    endfunction

    // Waits until a random share of the expected words has come, so that a
    // reset lands in the middle of the traffic
    task automatic wait_progress(input string what);
        int     target;
        longint start;
        target = (expected_words() * (15 + int'(draw(RNG_MAIN, 56)))) / 100;
        start = cycle;
        while (seen_words() < target) begin
            @(negedge clk);
            if (cycle - start > case_timeout())
                fail($sformatf("%s: traffic stalled at %0d of %0d words", what, seen_words(), expected_words()));
        end
        repeat (draw(RNG_MAIN, 200)) @(negedge clk);
    endtask

    // Case traffic from power-up or a core reset, checked word by word
    task automatic run_case(input int limit, input int tag_base, input bit with_host, input int mode,
                            input int passes = 1);
        arm_case(limit, tag_base, passes);
        start_points(MODE_CASE, limit);
        start_flashes(MODE_CASE, limit);
        if (with_host)
            start_host(mode);
        wait_results(case_timeout(), $sformatf("case %s", case_name));
        if (with_host)
            stop_host();
    endtask

    task automatic check_status();
        for (int v = 0; v < VOLUMES; v++)
            read_exact(ADDR_STATUS + 16'(v), status_expected[v], $sformatf("STATUS[%0d] after case %s", v, case_name));
        for (int v = 0; v < VOLUMES; v++)
            status_floor[v] = status_expected[v];
    endtask

    task automatic run_empty_events(input int tag);
        build_empty_events();
        expect_clear();
        expect_empty_events(tag);
        checking = 1'b1;
        start_points(MODE_LIST, 0);
        start_flashes(MODE_LIST, 0);
        wait_results(20000, "empty events", 64);
    endtask

    // ========================================================================
    // Sweep timing and the workload figure
    // ========================================================================

    // Each event's first word is bounded below by serial sweeps of the stated
    // length after its inputs, and above by the same with the stated allowances
    function automatic void check_sweep_timing();
        longint low;
        longint high;
        longint inputs;
        longint released;
        longint limit;
        longint sweep;
        longint total;
        longint early_margin;
        longint late_margin;
        longint worst_total;
        longint worst_measured;
        int     worst_volume;
        int     events;
        events = event_count * case_passes;
        if (events > MAX_EVENTS)
            fail("bench: too many events for the timing check");
        worst_total = -1;
        worst_measured = 0;
        worst_volume = 0;
        early_margin = 64'h7FFF_FFFF_FFFF_FFFF;
        late_margin = 64'h7FFF_FFFF_FFFF_FFFF;
        for (int v = 0; v < VOLUMES; v++) begin
            low = 0;
            high = 0;
            total = 0;
            for (int k = 0; k < events; k++) begin
                inputs = max2(point_marker_cycle[v][k], flash_marker_cycle[v][k]);
                sweep = case_event_sweep[v][k % event_count];
                total += sweep;
                low = max2(low, inputs) + sweep - ((sweep > 0) ? HOLD_CYCLES : 0);
                released = (k >= 2) ? marker_cycle[v][k - 2] : 0;
                high = max2(max2(high, inputs + INPUT_LATENCY), released) + sweep + EVENT_OVERHEAD;
                limit = max2(high, (k > 0) ? marker_cycle[v][k - 1] : 0) + FIRST_WORD_LATENCY;
                if (first_word_cycle[v][k] < low)
                    fail($sformatf("volume %0d event %0d: first word at cycle %0d, but %0d sweep cycles after the inputs end no earlier than %0d",
                                   v, k, first_word_cycle[v][k], sweep, low));
                if (first_word_cycle[v][k] > limit)
                    fail($sformatf("volume %0d event %0d: first word at cycle %0d, later than %0d (sweep %0d cycles)",
                                   v, k, first_word_cycle[v][k], limit, sweep));
                if (first_word_cycle[v][k] - low < early_margin)
                    early_margin = first_word_cycle[v][k] - low;
                if (limit - first_word_cycle[v][k] < late_margin)
                    late_margin = limit - first_word_cycle[v][k];
            end
            if (total > worst_total) begin
                worst_total = total;
                worst_volume = v;
                worst_measured = marker_cycle[v][events - 1]
                               - max2(point_marker_cycle[v][0], flash_marker_cycle[v][0]);
            end
        end
        $display("sweep timing: %0d events; slowest volume %0d sweeps %0d cycles (%0d x sweep.hex %0d) and takes %0d from its first inputs to its last marker",
                 events, worst_volume, worst_total, case_passes, case_sweep[SWEEP_COLUMN], worst_measured);
        $display("sweep timing: closest first word %0d cycles after its lower bound and %0d before its upper bound",
                 early_margin, late_margin);
    endfunction

    function automatic void report_event_cycles();
        longint span;
        longint slowest;
        int     figure;
        if (event_count < FIGURE_MIN_EVENTS)
            fail($sformatf("case %s has %0d events, the figure needs %0d", case_name, event_count, FIGURE_MIN_EVENTS));
        slowest = 0;
        for (int v = 0; v < VOLUMES; v++) begin
            span = marker_cycle[v][event_count - 1] - marker_cycle[v][0];
            $display("volume %0d: %0d cycles from the first to the last marker, %0.1f per event",
                     v, span, real'(span) / real'(event_count - 1));
            slowest = max2(slowest, span);
        end
        figure = int'((slowest + event_count - 2) / (event_count - 1));
        $display("FIGURE event_cycles %0d", figure);
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic test_workload();
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        ready_mode = READY_ALWAYS;
        set_gaps(0, 1);
        run_case(event_count, 0, 1'b0, HOST_READS);
        check_status();
        check_sweep_timing();
        report_event_cycles();
    endtask

    // The case is sent four times, so that the stall of the short clusters adds up over the chain of sweeps
    task automatic test_short_clusters();
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        ready_mode = READY_ALWAYS;
        set_gaps(0, 1);
        run_case(event_count, 0, 1'b0, HOST_READS, 4);
        check_status();
        check_sweep_timing();
    endtask

    task automatic test_edge_cases();
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        ready_mode = READY_RANDOM;
        ready_percent = 60 + draw(RNG_MAIN, 35);
        set_gaps(30, 6);
        run_case(event_count, 0, 1'b0, HOST_READS);
        check_status();
        run_dark_events(event_count);
        run_bright_events(event_count + 2, 3);
        run_tie_events(event_count + 5, 6);
        run_edge_events(event_count + 11, 6);
        check_status();
    endtask

    task automatic test_backpressure();
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        set_gaps(20, 4);
        ready_low_phase = 1'b0;
        stretch_left = 0;
        ready_mode = READY_BACKPRESSURE;
        host_idle_max = 8;
        run_case(event_count, 0, 1'b1, HOST_LOW_READS, 4);
        ready_mode = READY_ALWAYS;
        check_status();
        $display("backpressure: mr_ready held low for %0d cycles, %0d register reads completed while it was low",
                 low_cycles, low_reads);
        if (low_reads < 20)
            fail($sformatf("only %0d register reads completed while mr_ready was low", low_reads));
    endtask

    task automatic test_registers();
        longint blocked;
        longint start;
        int     table_writes_blocked;
        int     held_before;
        power_up();
        load_case(case_name);

        // Values after power-up
        read_exact(ADDR_ID, ID_VALUE, "ID");
        for (int i = 0; i < 6; i++)
            read_exact(top_address(i), 32'd0, "reset value");
        for (int v = 0; v < VOLUMES; v++)
            read_exact(ADDR_STATUS + 16'(v), 32'd0, "STATUS after power-up");
        for (int n = 0; n < 12; n++) begin
            read_register(random_unlisted(RNG_MAIN));
            write_register(random_unlisted(RNG_MAIN), draw_word(RNG_MAIN));
        end
        write_register(ADDR_ID, ~ID_VALUE);
        read_exact(ADDR_ID, ID_VALUE, "ID after a write");
        for (int i = 0; i < 6; i++)
            read_exact(top_address(i), 32'd0, "reset value after unlisted writes");

        // Constants, then the flash stream, and the table while flashes back up
        load_registers(LOAD_CONSTANTS);
        check_constants_loaded();
        arm_case(event_count, 0, 2);
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        set_gaps(15, 4);
        start_flashes(MODE_CASE, event_count);
        blocked = 0;
        start = cycle;
        while (blocked < 300 && flash_busy && cycle - start < 20000) begin
            @(negedge clk);
            blocked = (fl_valid && !fl_ready) ? blocked + 1 : 0;
        end
        table_writes_blocked = 0;
        for (int i = 0; i < reg_count; i++) begin
            if (case_regs[i][48] && case_regs[i][47:32] < ADDR_VIS)
                continue;
            held_before = (fl_valid && !fl_ready);
            if (case_regs[i][48])
                write_register(case_regs[i][47:32], case_regs[i][31:0]);
            else
                read_exact(case_regs[i][47:32], case_regs[i][31:0], $sformatf("regs.hex line %0d", i + 1));
            if (held_before && fl_valid && !fl_ready)
                table_writes_blocked++;
        end
        $display("registers: %0d table accesses completed while the flash stream was held (fl_valid 1, fl_ready 0)",
                 table_writes_blocked);
        if (flash_busy && table_writes_blocked == 0)
            fail("the flash stream never backed up during table loading");

        // Points, with reads and rewrites of the same values in traffic
        start_points(MODE_CASE, event_count);
        start_host(HOST_FULL);
        wait_results(case_timeout(), $sformatf("case %s", case_name));
        stop_host();
        check_status();
        check_constants_loaded();

        // Drops that the bench counts itself, then STATUS cleared by a write
        run_drop_events(2 * event_count);
        for (int v = 0; v < VOLUMES; v++) begin
            write_register(ADDR_STATUS + 16'(v), draw_word(RNG_MAIN));
            read_exact(ADDR_STATUS + 16'(v), 32'd0, "STATUS after a clearing write");
        end
        for (int n = 0; n < 16; n++)
            read_register(random_known_vis(RNG_MAIN));
        run_dark_events(2 * event_count + 2);
        run_bright_events(2 * event_count + 4, 2);
        run_tie_events(2 * event_count + 6, 4);
        check_constants_loaded();
        $display("registers: worst access %0d reg_clk cycles against %0d", worst_ack_cycles, ACCESS_REG_CYCLES);
    endtask

    function automatic logic [31:0] add_counts(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] sum;
        int          count;
        sum = 32'd0;
        for (int i = 0; i < 3; i++) begin
            count = int'(a[8*i +: 8]) + int'(b[8*i +: 8]);
            sum[8*i +: 8] = (count > 255) ? 8'd255 : 8'(count);
        end
        return sum;
    endfunction

    // One event of too many points (and a decreasing cluster) with no flash,
    // then one of too many flashes with no point, in every volume
    task automatic run_drop_events(input int tag_base);
        int          extra [0:3];
        int          down  [0:3];
        int          index;
        logic [31:0] expected;
        index = 0;
        for (int v = 0; v < VOLUMES; v++) begin
            extra[v] = 1 + draw(RNG_MAIN, 6);
            down[v]  = 1 + draw(RNG_MAIN, 3);
            for (int p = 0; p < 200; p++) begin
                point_list[index] = plain_point(v, 10 + p / 20);
                index++;
            end
            for (int p = 0; p < down[v]; p++) begin
                point_list[index] = plain_point(v, 3);
                index++;
            end
            for (int p = 0; p < 56 + extra[v]; p++) begin
                point_list[index] = plain_point(v, 25);
                index++;
            end
            point_list[index] = marked_point(v);
            index++;
            point_list[index] = marked_point(v);
            index++;
        end
        if (index > MAX_LIST)
            fail("bench: drop event lists overflow");
        point_list_count = index;
        index = 0;
        for (int v = 0; v < VOLUMES; v++) begin
            flash_list[index] = {2'(v), 1'b1, 61'd0};
            index++;
            for (int f = 0; f < 8 + 2; f++) begin
                flash_list[index] = {2'(v), 1'b0, 45'd0, 16'(draw(RNG_MAIN, 65536))};
                index++;
                for (int b = 0; b < 3; b++) begin
                    flash_list[index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                    index++;
                end
            end
            flash_list[index] = {2'(v), 1'b1, 61'd0};
            index++;
        end
        if (index > MAX_LIST)
            fail("bench: drop event lists overflow");
        flash_list_count = index;
        expect_clear();
        for (int v = 0; v < VOLUMES; v++) begin
            expected = {2'(v), 1'b1, 5'd0, 3'd0, 5'(tag_base), 16'd0};
            expect_push(expected);
            expected[20:16] = 5'(tag_base + 1);
            expect_push(expected);
        end
        checking = 1'b1;
        for (int v = 0; v < VOLUMES; v++)
            status_ceiling[v] = add_counts(status_expected[v], {8'd0, 8'(down[v]), 8'd2, 8'(extra[v])});
        start_points(MODE_LIST, 0);
        start_flashes(MODE_LIST, 0);
        wait_results(20000, "drop events");
        for (int v = 0; v < VOLUMES; v++)
            read_exact(ADDR_STATUS + 16'(v), status_ceiling[v], $sformatf("STATUS[%0d] after the drop events", v));
    endtask

    // Score code of a sum, kept in full
    function automatic logic [23:0] score_code(input longint total);
        longint      magnitude;
        int          lead;
        logic [4:0]  exponent;
        logic [17:0] mantissa;
        magnitude = (total < 0) ? -total : total;
        if (magnitude < 64'd262144) begin
            exponent = 5'd0;
            mantissa = magnitude[17:0];
        end else begin
            lead = 63;
            while (!magnitude[lead])
                lead--;
            exponent = 5'(lead - 17);
            mantissa = 18'(magnitude >> (lead - 18));
        end
        if (total >= 0)
            return {1'b1, exponent, mantissa};
        return {1'b0, ~{exponent, mantissa}};
    endfunction

    // Dark events: every point lies outside the volume for every flash, once
    // below it (offset saturated at 1023) and once above it (offset -600), so
    // each prediction is 0 and a pair scores 16 times its flash's summed counts.
    // Every cluster then ties, and the assignment pairs the clusters in order
    // with the flashes in order of their codes.
    task automatic run_dark_events(input int tag_base);
        int          clusters;
        int          flashes;
        int          number;
        int          site;
        int          size;
        int          drift;
        int          points_index;
        int          beats_index;
        int          order  [0:7];
        int          cluster_numbers [0:7];
        logic [23:0] codes  [0:7];
        bit          used   [0:7];
        logic [191:0] vector;
        longint      sum;
        int          best;
        logic [31:0] word;
        for (int round = 0; round < 2; round++) begin
            if (round == 0) begin
                write_register(ADDR_DRIFT_SCALE, 32'h0000_0000);
                write_register(ADDR_DRIFT_BASE, 32'h0000_05A8);
            end else begin
                write_register(ADDR_DRIFT_SCALE, 32'h0000_FFFF);
                write_register(ADDR_DRIFT_BASE, 32'h0000_03FF);
            end
            expect_clear();
            points_index = 0;
            beats_index = 0;
            for (int v = 0; v < VOLUMES; v++) begin
                clusters = 1 + draw(RNG_MAIN, 8);
                flashes = 1 + draw(RNG_MAIN, 8);
                number = draw(RNG_MAIN, 4);
                for (int c = 0; c < clusters; c++) begin
                    cluster_numbers[c] = number;
                    size = 1 + draw(RNG_MAIN, 10);
                    for (int p = 0; p < size; p++) begin
                        site = (loaded_cell_count[v] > 0) ? loaded_cells[v][draw(RNG_MAIN, loaded_cell_count[v])] : draw(RNG_MAIN, 64);
                        drift = (round == 0) ? 424 + int'(draw(RNG_MAIN, 600)) : int'(draw(RNG_MAIN, 1023));
                        point_list[points_index] = {2'(v), 1'b0, 5'(number), 8'(1 + draw(RNG_MAIN, 255)), 6'(site), 10'(drift)};
                        points_index++;
                    end
                    number = number + 1 + int'(draw(RNG_MAIN, 3));
                end
                point_list[points_index] = marked_point(v);
                points_index++;
                for (int f = 0; f < flashes; f++) begin
                    flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                    flash_list[beats_index][63:61] = {2'(v), 1'b0};
                    beats_index++;
                    sum = 0;
                    for (int d = 0; d < 16; d++) begin
                        vector[12*d +: 12] = (draw(RNG_MAIN, 8) == 0) ? 12'hFFF : 12'(draw(RNG_MAIN, 4096));
                        sum += vector[12*d +: 12];
                    end
                    codes[f] = score_code(16 * sum);
                    for (int b = 0; b < 3; b++) begin
                        flash_list[beats_index] = vector[64*b +: 64];
                        beats_index++;
                    end
                end
                flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                flash_list[beats_index][63:61] = {2'(v), 1'b1};
                beats_index++;

                for (int f = 0; f < flashes; f++)
                    used[f] = 1'b0;
                for (int r = 0; r < clusters && r < flashes; r++) begin
                    best = -1;
                    for (int f = 0; f < flashes; f++)
                        if (!used[f] && (best < 0 || codes[f] < codes[best]))
                            best = f;
                    used[best] = 1'b1;
                    word = {2'(v), 1'b0, 5'(cluster_numbers[r]), 3'(best), 5'(tag_base + round), codes[best][23:8]};
                    expect_push(word);
                end
                expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(tag_base + round),
                             16'((clusters < flashes) ? clusters : flashes)});
            end
            point_list_count = points_index;
            flash_list_count = beats_index;
            checking = 1'b1;
            start_points(MODE_LIST, 0);
            start_flashes(MODE_LIST, 0);
            wait_results(40000, $sformatf("dark events, %0s the volume", (round == 0) ? "above" : "below"), 64);
        end
        write_register(ADDR_DRIFT_SCALE, top_case[0]);
        write_register(ADDR_DRIFT_BASE, top_case[1]);
    endtask

    // Level and logarithm tables of the prediction and the score
    int antilog  [0:31];
    int ln_table [0:255];

    function automatic void build_tables();
        for (int r = 0; r < 32; r++)
            antilog[r] = int'($floor(32768.0 * (2.0 ** (real'(r) / 32.0)) + 0.5));
        for (int f = 0; f < 256; f++)
            ln_table[f] = int'($floor(2048.0 * $ln(1.0 + real'(f) / 256.0) + 0.5));
    endfunction

    function automatic longint increment(input int charge, input int visibility, input int light);
        int level;
        if (charge == 0 || visibility == 0)
            return 0;
        level = charge + visibility + light;
        return (longint'(antilog[level % 32]) << (level / 32)) >> 15;
    endfunction

    function automatic longint ln_fixed(input longint pred);
        int lead;
        if (pred == 0)
            return -2048;
        lead = 23;
        while (!pred[lead])
            lead--;
        return 1420 * lead + ln_table[((pred << 8) >> lead) & 255];
    endfunction

    function automatic longint floor_div(input longint a, input longint b);
        longint q;
        q = a / b;
        if (a % b != 0 && a < 0)
            q--;
        return q;
    endfunction

    // Bright events: every point of a volume sits on its unused voxel, whose
    // visibility bytes and light yield the bench writes, with the flash offset
    // at 0. Predictions, scores and the assignment then follow from those
    // alone, and high levels reach the upper antilog and increment bits.
    task automatic run_bright_events(input int tag_base, input int rounds);
        int          clusters;
        int          flashes;
        int          number;
        int          size;
        int          voxel;
        int          points_index;
        int          beats_index;
        int          light;
        int          charge;
        int          source;
        int          visibility [0:15];
        int          cluster_numbers [0:7];
        longint      pred   [0:7][0:15];
        logic [23:0] codes  [0:7][0:7];
        bit          cluster_free [0:7];
        bit          flash_free   [0:7];
        logic [191:0] vector;
        longint      total;
        longint      count;
        logic [31:0] word;
        logic [31:0] packed_bytes;
        int          best_c;
        int          best_f;
        build_tables();
        write_register(ADDR_DRIFT_SCALE, 32'd0);
        write_register(ADDR_DRIFT_BASE, 32'd0);
        for (int round = 0; round < rounds; round++) begin
            expect_clear();
            points_index = 0;
            beats_index = 0;
            for (int v = 0; v < VOLUMES; v++) begin
                light = (draw(RNG_MAIN, 4) == 0) ? int'(draw(RNG_MAIN, 256)) : 200 + int'(draw(RNG_MAIN, 56));
                write_register(ADDR_LIGHT_YIELD + 16'(v), 32'(light));
                for (int w = 0; w < 4; w++) begin
                    for (int k = 0; k < 4; k++) begin
                        visibility[4 * w + k] = (draw(RNG_MAIN, 16) == 0) ? 0 : 120 + int'(draw(RNG_MAIN, 136));
                        packed_bytes[8*k +: 8] = 8'(visibility[4 * w + k]);
                    end
                    write_register(ADDR_VIS + 16'(scratch_base[v] + w), packed_bytes);
                end
                voxel = (scratch_base[v] - 2048 * v) / 4;

                // Clusters on the voxel, with their predictions
                clusters = 1 + draw(RNG_MAIN, 6);
                number = draw(RNG_MAIN, 4);
                for (int c = 0; c < clusters; c++) begin
                    cluster_numbers[c] = number;
                    for (int d = 0; d < 16; d++)
                        pred[c][d] = 0;
                    size = 1 + draw(RNG_MAIN, 6);
                    for (int p = 0; p < size; p++) begin
                        charge = (draw(RNG_MAIN, 10) == 0) ? 0 : (draw(RNG_MAIN, 4) == 0) ? int'(draw(RNG_MAIN, 256)) : 180 + int'(draw(RNG_MAIN, 76));
                        word = {2'(v), 1'b0, 5'(number), 8'(charge), 6'(voxel & 63), 3'(voxel >> 6), 7'(draw(RNG_MAIN, 128))};
                        point_list[points_index] = word;
                        points_index++;
                        for (int d = 0; d < 16; d++) begin
                            pred[c][d] += increment(charge, visibility[d], light);
                            if (pred[c][d] > 64'hFF_FFFF)
                                pred[c][d] = 64'hFF_FFFF;
                        end
                    end
                    number = number + 1 + int'(draw(RNG_MAIN, 3));
                end
                point_list[points_index] = marked_point(v);
                points_index++;

                // Flashes near one cluster's light each, with their scores
                flashes = 1 + draw(RNG_MAIN, 8);
                for (int f = 0; f < flashes; f++) begin
                    flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                    flash_list[beats_index][63:61] = {2'(v), 1'b0};
                    beats_index++;
                    source = draw(RNG_MAIN, clusters);
                    for (int d = 0; d < 16; d++) begin
                        count = (pred[source][d] * (64 + draw(RNG_MAIN, 129))) / 128;
                        vector[12*d +: 12] = (count > 4095) ? 12'hFFF : 12'(count);
                    end
                    for (int c = 0; c < clusters; c++) begin
                        total = 0;
                        for (int d = 0; d < 16; d++)
                            total += 16 * pred[c][d] - floor_div(longint'(vector[12*d +: 12]) * ln_fixed(pred[c][d]), 128);
                        codes[c][f] = score_code(total);
                    end
                    for (int b = 0; b < 3; b++) begin
                        flash_list[beats_index] = vector[64*b +: 64];
                        beats_index++;
                    end
                end
                flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                flash_list[beats_index][63:61] = {2'(v), 1'b1};
                beats_index++;

                // Greedy assignment, ties to the lower cluster, then the lower flash
                for (int c = 0; c < clusters; c++)
                    cluster_free[c] = 1'b1;
                for (int f = 0; f < flashes; f++)
                    flash_free[f] = 1'b1;
                for (int r = 0; r < clusters && r < flashes; r++) begin
                    best_c = -1;
                    best_f = -1;
                    for (int c = 0; c < clusters; c++)
                        for (int f = 0; f < flashes; f++)
                            if (cluster_free[c] && flash_free[f] && (best_c < 0 || codes[c][f] < codes[best_c][best_f])) begin
                                best_c = c;
                                best_f = f;
                            end
                    cluster_free[best_c] = 1'b0;
                    flash_free[best_f] = 1'b0;
                    expect_push({2'(v), 1'b0, 5'(cluster_numbers[best_c]), 3'(best_f), 5'(tag_base + round),
                                 codes[best_c][best_f][23:8]});
                end
                expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(tag_base + round),
                             16'((clusters < flashes) ? clusters : flashes)});
            end
            point_list_count = points_index;
            flash_list_count = beats_index;
            checking = 1'b1;
            start_points(MODE_LIST, 0);
            start_flashes(MODE_LIST, 0);
            wait_results(40000, "bright events", 64);
        end
        for (int i = 0; i < 6; i++)
            write_register(top_address(i), top_case[i]);
    endtask

    // Tie events: two clusters on one voxel against one flash, the second
    // picked by search so that the two codes differ by a few units of the
    // 24-bit code, or are equal, which leaves the choice to the lower code
    // byte or to the tie rule
    int     tie_visibility [0:15];
    int     tie_light      = 0;
    longint tie_counts     [0:15];
    int     tie_charges    [0:1][0:7];
    int     tie_sizes      [0:1];

    function automatic longint cluster_sum(input int which);
        longint pred;
        longint total;
        total = 0;
        for (int d = 0; d < 16; d++) begin
            pred = 0;
            for (int p = 0; p < tie_sizes[which]; p++) begin
                pred += increment(tie_charges[which][p], tie_visibility[d], tie_light);
                if (pred > 64'hFF_FFFF)
                    pred = 64'hFF_FFFF;
            end
            total += 16 * pred - floor_div(tie_counts[d] * ln_fixed(pred), 128);
        end
        return total;
    endfunction

    function automatic int random_charge();
        return (draw(RNG_MAIN, 2) == 0) ? 180 + int'(draw(RNG_MAIN, 76)) : 1 + int'(draw(RNG_MAIN, 255));
    endfunction

    task automatic run_tie_events(input int tag_base, input int rounds);
        int          voxel;
        int          points_index;
        int          beats_index;
        int          first;
        int          numbers [0:1];
        int          best_size;
        int          best_charges [0:7];
        longint      best_gap;
        longint      gap;
        longint      pred;
        logic [23:0] code_a;
        logic [23:0] code_b;
        logic [23:0] code;
        logic [191:0] vector;
        logic [31:0] packed_bytes;
        int          winner;
        int          exact;
        int          near;
        longint      worst_gap;
        bit          balanced;
        exact = 0;
        near = 0;
        worst_gap = 0;
        build_tables();
        write_register(ADDR_DRIFT_SCALE, 32'd0);
        write_register(ADDR_DRIFT_BASE, 32'd0);
        for (int round = 0; round < rounds; round++) begin
            expect_clear();
            points_index = 0;
            beats_index = 0;
            for (int v = 0; v < VOLUMES; v++) begin
                tie_light = draw(RNG_MAIN, 256);
                write_register(ADDR_LIGHT_YIELD + 16'(v), 32'(tie_light));
                for (int w = 0; w < 4; w++) begin
                    for (int k = 0; k < 4; k++) begin
                        tie_visibility[4 * w + k] = 1 + draw(RNG_MAIN, 255);
                        packed_bytes[8*k +: 8] = 8'(tie_visibility[4 * w + k]);
                    end
                    write_register(ADDR_VIS + 16'(scratch_base[v] + w), packed_bytes);
                end
                voxel = (scratch_base[v] - 2048 * v) / 4;

                // First cluster, and a flash near its light; a balanced flash
                // cancels each term, so that the sum lies near 0 where a code
                // unit is one unit of the sum and negative codes occur
                balanced = (draw(RNG_MAIN, 2) == 0);
                tie_sizes[0] = balanced ? 1 + draw(RNG_MAIN, 2) : 2 + draw(RNG_MAIN, 5);
                for (int p = 0; p < tie_sizes[0]; p++)
                    tie_charges[0][p] = random_charge();
                for (int d = 0; d < 16; d++) begin
                    pred = 0;
                    for (int p = 0; p < tie_sizes[0]; p++)
                        pred += increment(tie_charges[0][p], tie_visibility[d], tie_light);
                    if (pred > 64'hFF_FFFF)
                        pred = 64'hFF_FFFF;
                    if (balanced)
                        pred = (pred == 0) ? 0 : (pred * 2048) / ln_fixed(pred) + draw(RNG_MAIN, 5) - 2;
                    else
                        pred = (pred * (100 + draw(RNG_MAIN, 41))) / 100;
                    tie_counts[d] = (pred > 4095) ? 4095 : (pred < 0) ? 0 : pred;
                    vector[12*d +: 12] = 12'(tie_counts[d]);
                end
                code_a = score_code(cluster_sum(0));

                // Second cluster: the same points for an exact tie, else the nearest code found
                if (draw(RNG_MAIN, 4) == 0) begin
                    tie_sizes[1] = tie_sizes[0];
                    for (int p = 0; p < tie_sizes[0]; p++)
                        tie_charges[1][p] = tie_charges[0][p];
                    exact++;
                end else begin
                    best_gap = -1;
                    best_size = 1;
                    for (int trial = 0; trial < 300; trial++) begin
                        tie_sizes[1] = 1 + draw(RNG_MAIN, 7);
                        for (int p = 0; p < tie_sizes[1]; p++)
                            tie_charges[1][p] = (p < tie_sizes[0] && draw(RNG_MAIN, 2) == 0)
                                              ? tie_charges[0][p] : random_charge();
                        code = score_code(cluster_sum(1));
                        gap = (code > code_a) ? longint'(code - code_a) : longint'(code_a - code);
                        if (gap > 0 && (best_gap < 0 || gap < best_gap)) begin
                            best_gap = gap;
                            best_size = tie_sizes[1];
                            for (int p = 0; p < 8; p++)
                                best_charges[p] = tie_charges[1][p];
                        end
                    end
                    if (best_gap < 0)
                        best_gap = 0;

                    // Refine one charge at a time, or add or drop a faint point
                    for (int step = 0; step < 600 && best_gap > 1; step++) begin
                        int which;
                        tie_sizes[1] = best_size;
                        for (int p = 0; p < 8; p++)
                            tie_charges[1][p] = best_charges[p];
                        which = draw(RNG_MAIN, tie_sizes[1]);
                        case (draw(RNG_MAIN, 4))
                            0: if (tie_sizes[1] < 8) begin
                                   tie_charges[1][tie_sizes[1]] = 1 + draw(RNG_MAIN, 60);
                                   tie_sizes[1]++;
                               end
                            1: if (tie_sizes[1] > 1)
                                   tie_sizes[1]--;
                            default:
                                tie_charges[1][which] = tie_charges[1][which] + ((draw(RNG_MAIN, 2) == 0) ? 1 : -1);
                        endcase
                        if (tie_charges[1][which] < 1)
                            tie_charges[1][which] = 1;
                        if (tie_charges[1][which] > 255)
                            tie_charges[1][which] = 255;
                        code = score_code(cluster_sum(1));
                        gap = (code > code_a) ? longint'(code - code_a) : longint'(code_a - code);
                        if (gap > 0 && gap < best_gap) begin
                            best_gap = gap;
                            best_size = tie_sizes[1];
                            for (int p = 0; p < 8; p++)
                                best_charges[p] = tie_charges[1][p];
                        end
                    end
                    tie_sizes[1] = best_size;
                    for (int p = 0; p < 8; p++)
                        tie_charges[1][p] = best_charges[p];
                    if (best_gap <= 16)
                        near++;
                    if (best_gap > worst_gap)
                        worst_gap = best_gap;
                end
                code_b = score_code(cluster_sum(1));

                // Either cluster may take the lower number
                first = draw(RNG_MAIN, 2);
                numbers[first] = draw(RNG_MAIN, 20);
                numbers[1 - first] = numbers[first] + 1 + int'(draw(RNG_MAIN, 4));
                for (int order = 0; order < 2; order++) begin
                    int which;
                    which = (order == 0) ? first : 1 - first;
                    for (int p = 0; p < tie_sizes[which]; p++) begin
                        point_list[points_index] = {2'(v), 1'b0, 5'(numbers[which]), 8'(tie_charges[which][p]),
                                                    6'(voxel & 63), 3'(voxel >> 6), 7'(draw(RNG_MAIN, 128))};
                        points_index++;
                    end
                end
                point_list[points_index] = marked_point(v);
                points_index++;
                flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                flash_list[beats_index][63:61] = {2'(v), 1'b0};
                beats_index++;
                for (int b = 0; b < 3; b++) begin
                    flash_list[beats_index] = vector[64*b +: 64];
                    beats_index++;
                end
                flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                flash_list[beats_index][63:61] = {2'(v), 1'b1};
                beats_index++;

                if (code_a < code_b)
                    winner = 0;
                else if (code_b < code_a)
                    winner = 1;
                else
                    winner = first;
                expect_push({2'(v), 1'b0, 5'(numbers[winner]), 3'd0, 5'(tag_base + round),
                             ((winner == 0) ? code_a[23:8] : code_b[23:8])});
                expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(tag_base + round), 16'd1});
            end
            point_list_count = points_index;
            flash_list_count = beats_index;
            checking = 1'b1;
            start_points(MODE_LIST, 0);
            start_flashes(MODE_LIST, 0);
            wait_results(40000, "tie events", 64);
        end
        $display("tie events: %0d pairs, %0d exact ties, %0d within 16 code units, widest gap %0d",
                 rounds * VOLUMES, exact, near, worst_gap);
        for (int i = 0; i < 6; i++)
            write_register(top_address(i), top_case[i]);
    endtask

    // Edge events: one single-point cluster and one flash in every volume,
    // with every level from 448 to 479, so that each prediction is half an
    // antilog entry. The counts balance each term, which keeps the sum below
    // 2^18 where the reported score moves in steps of 256, and a search puts
    // the sum within 16 of a step. A prediction one unit higher (or lower, in
    // odd rounds) on any photodetector then moves the reported score. Each
    // photodetector steps to the next antilog entry every second round.
    function automatic longint edge_term(input longint pred, input longint count);
        return 16 * pred - floor_div(count * ln_fixed(pred), 128);
    endfunction

    task automatic run_edge_events(input int tag_base, input int rounds);
        int          points_index;
        int          beats_index;
        int          light;
        int          charge;
        int          voxel;
        int          residue;
        int          number;
        int          direction;
        int          visibility [0:15];
        longint      pred   [0:15];
        longint      counts [0:15];
        longint      base   [0:15];
        longint      total;
        longint      moved;
        logic [23:0] code;
        logic [23:0] moved_code;
        logic [31:0] packed_bytes;
        logic [191:0] vector;
        bit          found;
        int          tries;
        int          worst_tries;
        int          first_residue [0:3][0:15];
        build_tables();
        write_register(ADDR_DRIFT_SCALE, 32'd0);
        write_register(ADDR_DRIFT_BASE, 32'd0);
        for (int v = 0; v < VOLUMES; v++)
            for (int d = 0; d < 16; d++)
                first_residue[v][d] = draw(RNG_MAIN, 32);
        worst_tries = 0;
        for (int round = 0; round < rounds; round++) begin
            direction = (round % 2 == 0) ? 1 : -1;
            expect_clear();
            points_index = 0;
            beats_index = 0;
            for (int v = 0; v < VOLUMES; v++) begin
                light  = 160 + draw(RNG_MAIN, 64);
                charge = 150 + draw(RNG_MAIN, 40);
                write_register(ADDR_LIGHT_YIELD + 16'(v), 32'(light));

                // Levels 448 to 479; an entry whose half lies on a log step
                // in the round's direction is passed over
                for (int d = 0; d < 16; d++) begin
                    residue = (first_residue[v][d] + round / 2) % 32;
                    for (int step = 0; step < 32; step++) begin
                        visibility[d] = 448 + residue - light - charge;
                        pred[d] = increment(charge, visibility[d], light);
                        if (ln_fixed(pred[d] + direction) == ln_fixed(pred[d]))
                            break;
                        residue = (residue + 1) % 32;
                    end
                    base[d] = (2048 * pred[d] + ln_fixed(pred[d]) / 2) / ln_fixed(pred[d]);
                end
                for (int w = 0; w < 4; w++) begin
                    for (int k = 0; k < 4; k++)
                        packed_bytes[8*k +: 8] = 8'(visibility[4 * w + k]);
                    write_register(ADDR_VIS + 16'(scratch_base[v] + w), packed_bytes);
                end
                voxel = (scratch_base[v] - 2048 * v) / 4;

                // Counts near balance, two of them moved until every
                // prediction is one unit from a step of the reported score
                found = 1'b0;
                tries = 0;
                while (tries < 4000 && !found) begin
                    tries++;
                    for (int d = 0; d < 16; d++)
                        counts[d] = base[d];
                    if (tries > 1)
                        for (int n = 0; n < 2; n++)
                            counts[draw(RNG_MAIN, 16)] += longint'(draw(RNG_MAIN, 9)) - 4;
                    total = 0;
                    for (int d = 0; d < 16; d++)
                        total += edge_term(pred[d], counts[d]);
                    code = score_code(total);
                    found = 1'b1;
                    for (int d = 0; d < 16; d++) begin
                        moved = total - edge_term(pred[d], counts[d]) + edge_term(pred[d] + direction, counts[d]);
                        moved_code = score_code(moved);
                        if (moved_code[23:8] == code[23:8] || counts[d] < 0 || counts[d] > 4095)
                            found = 1'b0;
                    end
                end
                if (!found)
                    fail($sformatf("bench: no counts put the edge event of volume %0d on a score step", v));
                if (tries > worst_tries)
                    worst_tries = tries;

                number = draw(RNG_MAIN, 32);
                point_list[points_index] = {2'(v), 1'b0, 5'(number), 8'(charge), 6'(voxel & 63), 3'(voxel >> 6),
                                            7'(draw(RNG_MAIN, 128))};
                points_index++;
                point_list[points_index] = marked_point(v);
                points_index++;

                for (int d = 0; d < 16; d++)
                    vector[12*d +: 12] = 12'(counts[d]);
                flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                flash_list[beats_index][63:61] = {2'(v), 1'b0};
                beats_index++;
                for (int b = 0; b < 3; b++) begin
                    flash_list[beats_index] = vector[64*b +: 64];
                    beats_index++;
                end
                flash_list[beats_index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
                flash_list[beats_index][63:61] = {2'(v), 1'b1};
                beats_index++;

                expect_push({2'(v), 1'b0, 5'(number), 3'd0, 5'(tag_base + round), code[23:8]});
                expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(tag_base + round), 16'd1});
            end
            point_list_count = points_index;
            flash_list_count = beats_index;
            checking = 1'b1;
            start_points(MODE_LIST, 0);
            start_flashes(MODE_LIST, 0);
            wait_results(40000, "edge events", 64);
        end
        $display("edge events: %0d pairs, each within one prediction unit of a score step, at most %0d count vectors tried",
                 rounds * VOLUMES, worst_tries);
        for (int i = 0; i < 6; i++)
            write_register(top_address(i), top_case[i]);
    endtask

    // Latest rising edge of clk
    real clk_rise_ns = 0.0;

    always @(posedge clk)
        clk_rise_ns = $realtime;

    // Writes that complete just before rst_n falls. The reset, at its minimum
    // length, is placed so that rst_n rises 0.35 ns before a clk edge 70.0 to
    // 70.9 ns after reg_ack rose. The request level of the finished write is
    // then still high one clk edge before the clk domain leaves reset and low
    // at the edge where it does, and the write must stay lost. An access that
    // gives no such edge completes without a reset.
    task automatic run_acked_write_resets(input int wanted);
        int          placed;
        int          attempts;
        int          accesses_before;
        logic [31:0] value;
        real         ack_ns;
        real         edge_ns;
        real         length_ns;
        bit          hit;
        placed = 0;
        attempts = 0;
        length_ns = CORE_RESET_CYCLES * clk_period;
        while (placed < wanted) begin
            attempts++;
            if (attempts > 200)
                fail($sformatf("bench: %0d writes gave only %0d clk alignments for a reset after reg_ack", attempts - 1, placed));
            value = 32'(1 + draw(RNG_MAIN, 65535));
            accesses_before = accesses;
            hit = 1'b0;
            fork
                write_register(ADDR_DRIFT_SCALE, value);
                begin
                    wait (accesses > accesses_before);
                    @(posedge reg_ack);
                    ack_ns = $realtime;
                    edge_ns = clk_rise_ns;
                    while (edge_ns < ack_ns + 70.0)
                        edge_ns = edge_ns + clk_period;
                    if (edge_ns <= ack_ns + 70.9) begin
                        hit = 1'b1;
                        #(edge_ns - 0.35 - length_ns - $realtime);
                        begin_core_reset();
                        #(length_ns);
                        end_core_reset();
                    end
                end
            join
            if (hit) begin
                read_exact(ADDR_DRIFT_SCALE, 32'd0, "DRIFT_SCALE written before rst_n fell");
                top_alt_valid[0] = 1'b0;
                placed++;
            end
            repeat (draw(RNG_MAIN, 4)) @(negedge reg_clk);
        end
        $display("core_reset: %0d writes acknowledged just before rst_n stayed lost, %0d writes tried", placed, attempts);
    endtask

    // ------------------------------------------------------------------------
    // Requests held through a reset
    // ------------------------------------------------------------------------

    localparam int RESET_REG  = 0;
    localparam int RESET_CORE = 1;
    localparam int RESET_BOTH = 2;

    int held_acked   = 0;
    int held_pending = 0;

    function automatic string reset_label(input int kind);
        if (kind == RESET_REG)
            return "reg_rst_n";
        if (kind == RESET_CORE)
            return "rst_n";
        return "both resets";
    endfunction

    // An access raised just after a reset must complete within the stated
    // bounds, with no allowance for recovery
    function automatic void check_normal_span(input string what);
        real span;
        span = ack_rise_ns - access_start_ns;
        if (span > ACCESS_REG_CYCLES * REG_PERIOD_NS + 0.001 || span > ACCESS_CLK_CYCLES * clk_period + 0.001)
            fail($sformatf("%s took %0.1f ns, beyond %0d reg_clk and %0d clk cycles",
                           what, span, ACCESS_REG_CYCLES, ACCESS_CLK_CYCLES));
    endfunction

    // A write of DRIFT_SCALE whose reg_req stays high from before the reset
    // until RECOVERY_REG_CYCLES after it. The reset falls offset clk cycles
    // after the request rose, before or after reg_ack rose. Once reg_ack has
    // risen the host moves reg_wdata, so that a forwarded repeat would show.
    task automatic held_request_reset(input int kind, input int offset, input logic [31:0] earlier,
                                      input logic [31:0] value);
        bit          acked;
        bit          seen;
        int          count;
        real         reset_ns;
        logic [31:0] rdata;
        bit          done;
        bit          overlapped;
        string       what;
        string       expected;

        if (kind == RESET_REG)
            write_register(ADDR_DRIFT_SCALE, earlier);
        if (host_in_use)
            fail("bench: two register accesses at once");
        host_in_use = 1'b1;

        // Request
        @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = ADDR_DRIFT_SCALE;
        reg_wdata = value;
        access_start_ns = $realtime;
        accesses++;

        // Reset, with reg_req still high
        repeat (offset) @(negedge clk);
        #(joint_phase());
        acked = reg_ack;
        if (acked)
            reg_wdata = value ^ 32'h0000_A5A5;
        reset_ns = $realtime;
        what = $sformatf("%s %0d clk cycles into a held write of DRIFT_SCALE (%0s)", reset_label(kind), offset,
                         acked ? "acknowledged" : "pending");
        if (kind != RESET_REG)
            begin_core_reset();
        if (kind != RESET_CORE) begin
            reg_rst_n = 1'b0;
            reset_epoch++;
            reg_resets++;
        end
        fork
            begin
                if (kind != RESET_REG) begin
                    #(core_reset_ns);
                    end_core_reset();
                end
            end
            begin
                if (kind != RESET_CORE) begin
                    #(REG_RESET_CYCLES * REG_PERIOD_NS);
                    reg_rst_n = 1'b1;
                    last_reset_end = $realtime;
                end
            end
        join

        // Hold
        seen = acked;
        for (count = 0; count < RECOVERY_REG_CYCLES; count++) begin
            @(negedge reg_clk);
            if (kind != RESET_CORE && reg_ack)
                fail($sformatf("%s: reg_ack rose again %0d reg_clk cycles after the reset while reg_req was held",
                               what, count + 1));
            if (kind == RESET_CORE && seen && !reg_ack)
                fail($sformatf("%s: reg_ack fell %0d reg_clk cycles after the reset while reg_req was held",
                               what, count + 1));
            seen = seen || reg_ack;
        end
        if (kind == RESET_CORE && acked && ack_rise_ns > reset_ns)
            fail($sformatf("%s: reg_ack rose again at %0.1f ns before reg_req fell", what, ack_rise_ns));

        // Until its second reg_clk edge a port reset is not yet seen, so an
        // access may still complete at the first one
        if (kind != RESET_CORE && ack_rise_ns > last_reset_end)
            fail($sformatf("%s: reg_ack rose again at %0.1f ns, after reg_rst_n rose and before reg_req fell",
                           what, ack_rise_ns));
        if (kind == RESET_CORE && !acked && !reg_ack)
            fail($sformatf("%s: no reg_ack within %0d reg_clk cycles after the reset", what, RECOVERY_REG_CYCLES));

        // Release
        reg_req   = 1'b0;
        reg_write = draw(RNG_JUNK, 2);
        reg_addr  = draw_word(RNG_JUNK);
        reg_wdata = draw_word(RNG_JUNK);
        count = 0;
        do begin
            @(negedge reg_clk);
            count++;
            if (count > ACK_TIMEOUT_REG_CYCLES)
                fail($sformatf("%s: reg_ack does not fall", what));
        end while (reg_ack);
        host_edge_ns = $realtime;
        host_in_use = 1'b0;

        // The next access follows reg_req low for one reg_clk cycle. A core
        // reset in the clk cycle of the request is in effect before any
        // reg_clk edge can pass the request on, so that write must land after it.
        reg_access(1'b0, ADDR_DRIFT_SCALE, 32'd0, rdata, done, overlapped);
        if (!done)
            fail($sformatf("%s: the read after it was cut", what));
        case (kind)
            RESET_REG: begin
                seen = (rdata === value) || (!acked && rdata === earlier);
                expected = acked ? $sformatf("%08h", value) : $sformatf("%08h or %08h", value, earlier);
            end
            RESET_CORE: begin
                seen = acked ? (rdata === 32'd0) : (rdata === value || (offset > 0 && rdata === 32'd0));
                expected = acked ? "0" : (offset > 0) ? $sformatf("%08h or 0", value) : $sformatf("%08h", value);
            end
            default: begin
                seen = (rdata === 32'd0) || (!acked && rdata === value);
                expected = acked ? "0" : $sformatf("0 or %08h", value);
            end
        endcase
        if (!seen)
            fail($sformatf("%s: DRIFT_SCALE read %08h after it, expected %s", what, rdata, expected));
        top_value[0] = rdata;
        top_alt_valid[0] = 1'b0;
        if (acked)
            held_acked++;
        else
            held_pending++;
    endtask

    // Register accesses raised in the first reg_clk cycle after a reset ends
    task automatic run_first_cycle_accesses(input int kind, input int rounds);
        string what;
        for (int n = 0; n < rounds; n++) begin
            if (kind == RESET_REG) begin
                @(negedge reg_clk);
                #(reg_phase());
                pulse_reg_reset();
                repeat (2) @(posedge reg_clk);
                first_access_after_reg_reset(n);
                what = "the access raised in the first reg_clk cycle after reg_rst_n";
            end else begin
                pulse_core_reset();
                repeat (FIRST_TRANSFER_EDGES - 1) @(posedge clk);
                read_exact(ADDR_LIGHT_YIELD + 16'(n % 4), 32'd0, "LIGHT_YIELD read in the first reg_clk cycle after rst_n");
                what = "the access raised in the first reg_clk cycle after rst_n";
            end
            check_normal_span(what);
        end
        $display("%s: %0d accesses raised in the first reg_clk cycle after %0s", test_name, rounds, reset_label(kind));
    endtask

    // The reset's assertion is swept over every clk cycle of the held write
    // and three reg_clk cycles beyond its acknowledge
    task automatic run_held_request_resets(input int kind);
        int span_cycles;
        int steps;
        held_acked = 0;
        held_pending = 0;
        write_register(ADDR_DRIFT_SCALE, 32'h0000_0001);
        span_cycles = int'($ceil((ack_rise_ns - access_start_ns) / clk_period));
        steps = span_cycles + int'($ceil(3.0 * REG_PERIOD_NS / clk_period));
        for (int offset = 0; offset < steps; offset++)
            held_request_reset(kind, offset, 32'(1 + draw(RNG_MAIN, 32767)), 32'(32768 + draw(RNG_MAIN, 32768)));
        if (held_acked == 0 || held_pending == 0)
            fail($sformatf("bench: %s over held writes gave %0d acknowledged and %0d pending cases",
                           reset_label(kind), held_acked, held_pending));
        $display("%s: held writes across %0s, %0d acknowledged and %0d pending before the reset",
                 test_name, reset_label(kind), held_acked, held_pending);
    endtask

    // ------------------------------------------------------------------------

    task automatic test_core_reset();
        longint      wait_cycles;
        int          span_cycles;
        int          steps;
        logic [15:0] address;
        logic [31:0] data;
        int          kind;
        bit          pending;
        int          accesses_before;
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        for (int v = 0; v < VOLUMES; v++)
            for (int w = 0; w < 4; w++)
                write_register(ADDR_VIS + 16'(scratch_base[v] + w), draw_word(RNG_MAIN));
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        set_gaps(20, 4);

        // Reset in mid-traffic, with register reads running
        arm_case(event_count, 0, 3);
        start_points(MODE_CASE, event_count);
        start_flashes(MODE_CASE, event_count);
        start_host(HOST_READS);
        wait_cycles = cycle;
        wait_progress("traffic before rst_n");
        wait_cycles = cycle - wait_cycles;
        $display("core_reset: rst_n with %0d of %0d words seen", seen_words(), expected_words());
        host_stop = 1'b1;
        pulse_core_reset();
        point_first_check = 1'b1;
        arm_case(event_count, 0, 1);
        start_points(MODE_CASE, event_count);
        pending = host_busy;
        if (!pending)
            read_exact(ADDR_ID, ID_VALUE, "ID read in the first reg_clk cycle after rst_n");
        stop_host();
        $display("core_reset: rst_n after %0d cycles of traffic, an access was %0s", wait_cycles,
                 pending ? "pending" : "raised after it");
        check_after_core_reset(8, 1'b0);
        load_registers(LOAD_CONSTANTS);
        start_flashes(MODE_CASE, event_count);
        wait_results(case_timeout(), "traffic after rst_n");
        check_status();
        run_acked_write_resets(2);

        // Reset in each clk cycle of one register access
        read_register(random_known_vis(RNG_MAIN));
        span_cycles = int'($ceil(last_access_span / clk_period));
        steps = span_cycles + 2;
        $display("core_reset: one access spans %0d clk cycles; rst_n swept over %0d cycle offsets", span_cycles, steps);
        for (int offset = 0; offset < steps; offset++) begin
            kind = offset % 4;
            case (kind)
                0:       address = random_known_vis(RNG_MAIN);
                1:       address = random_scratch(RNG_MAIN);
                2:       address = ADDR_ID;
                default: address = ADDR_DRIFT_SCALE;
            endcase
            data = draw_word(RNG_MAIN);
            if (kind == 3)
                write_register(ADDR_DRIFT_SCALE, top_case[0]);
            accesses_before = accesses;
            fork
                begin
                    if (kind == 1)
                        write_register(address, data);
                    else
                        read_register(address);
                end
                begin
                    wait (accesses > accesses_before);
                    repeat (offset) @(negedge clk);
                    #(core_phase());
                    begin_core_reset();
                    #(core_reset_ns);
                    end_core_reset();
                    point_first_check = 1'b1;
                    flash_first_check = 1'b1;
                    build_empty_events();
                    expect_clear();
                    expect_empty_events(0);
                    checking = 1'b1;
                    start_points(MODE_LIST, 0);
                    start_flashes(MODE_LIST, 0);
                    if (!host_in_use)
                        read_exact(ADDR_ID, ID_VALUE, "ID read in the first reg_clk cycle after rst_n");
                end
            join
            wait_results(20000, "empty events after rst_n", 64);
            if (kind == 1)
                read_register(address);
            read_exact(ADDR_LIGHT_YIELD + 16'(offset % 4), 32'd0, "LIGHT_YIELD after rst_n");
        end

        // A full case after the last reset, behind its empty events
        load_registers(LOAD_CONSTANTS);
        check_constants_loaded();
        run_case(event_count, 1, 1'b0, HOST_READS);
        check_status();
        $display("core_reset: %0d resets, accesses across a reset took up to %0d reg_clk cycles, first stream word by edge %0d",
                 core_resets, worst_overlap_cycles, first_edge_max);

        // Accesses just after rst_n and requests held through it
        run_first_cycle_accesses(RESET_CORE, 4);
        run_held_request_resets(RESET_CORE);
        run_empty_events(0);
        load_registers(LOAD_CONSTANTS);
        check_constants_loaded();
    endtask

    // ------------------------------------------------------------------------

    // The access that follows a register reset reads a value that the cut access could not return
    task automatic first_access_after_reg_reset(input int choice);
        case (choice % 3)
            0:       read_exact(ADDR_ID, ID_VALUE, "ID read in the first reg_clk cycle after reg_rst_n");
            1:       read_exact(ADDR_DRIFT_SCALE, top_case[0], "DRIFT_SCALE read in the first reg_clk cycle after reg_rst_n");
            default: read_exact(ADDR_LIGHT_YIELD + 16'(choice % 4), top_case[2 + choice % 4],
                                "LIGHT_YIELD read in the first reg_clk cycle after reg_rst_n");
        endcase
    endtask

    task automatic test_reg_reset();
        int          span_cycles;
        int          steps;
        logic [15:0] address;
        int          kind;
        int          accesses_before;
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        for (int v = 0; v < VOLUMES; v++)
            for (int w = 0; w < 4; w++)
                write_register(ADDR_VIS + 16'(scratch_base[v] + w), draw_word(RNG_MAIN));
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        set_gaps(20, 4);

        arm_case(event_count, 0, 4);
        start_points(MODE_CASE, event_count);
        start_flashes(MODE_CASE, event_count);

        // Reset in mid-traffic while background accesses run
        start_host(HOST_FULL);
        wait_progress("traffic before reg_rst_n");
        $display("reg_reset: reg_rst_n with %0d of %0d words seen", seen_words(), expected_words());
        host_stop = 1'b1;
        @(negedge reg_clk);
        #(reg_phase());
        pulse_reg_reset();
        stop_host();
        first_access_after_reg_reset(draw(RNG_MAIN, 3));
        for (int v = 0; v < VOLUMES; v++)
            for (int w = 0; w < 4; w++)
                read_register(ADDR_VIS + 16'(scratch_base[v] + w));

        // Reset in each reg_clk cycle of one access
        read_register(random_known_vis(RNG_MAIN));
        span_cycles = int'($ceil(last_access_span / REG_PERIOD_NS));
        steps = span_cycles + 2;
        $display("reg_reset: one access spans %0d reg_clk cycles; reg_rst_n swept over %0d cycle offsets", span_cycles, steps);
        for (int offset = 0; offset < steps; offset++) begin
            kind = offset % 3;
            case (kind)
                0:       address = random_scratch(RNG_MAIN);
                1:       address = random_known_vis(RNG_MAIN);
                default: address = top_address(draw(RNG_MAIN, 6));
            endcase
            accesses_before = accesses;
            fork
                begin
                    if (kind == 0)
                        write_register(address, draw_word(RNG_MAIN));
                    else
                        read_register(address);
                end
                begin
                    wait (accesses > accesses_before);
                    repeat (offset) @(negedge reg_clk);
                    #(reg_phase());
                    pulse_reg_reset();
                end
            join
            first_access_after_reg_reset(offset);
            if (kind == 0)
                read_register(address);
        end

        $display("reg_reset: sweep done with %0d of %0d words seen", seen_words(), expected_words());
        wait_results(case_timeout(), $sformatf("case %s with register resets", case_name));
        check_status();
        check_constants_loaded();
        $display("reg_reset: %0d resets, %0d accesses cut, accesses after a reset took up to %0d reg_clk cycles",
                 reg_resets, aborted_accesses, worst_recovery_cycles);

        // Accesses just after reg_rst_n and requests held through it
        run_first_cycle_accesses(RESET_REG, 6);
        run_held_request_resets(RESET_REG);
        write_register(ADDR_DRIFT_SCALE, top_case[0]);
        check_constants_loaded();
    endtask

    // ------------------------------------------------------------------------

    // Random traffic and register accesses, then both resets together or staggered
    task automatic test_both_resets();
        longint run_cycles;
        real    stagger;
        int     order;
        int     prefix_events;
        power_up();
        load_case(case_name);
        load_registers(LOAD_ALL);
        for (int v = 0; v < VOLUMES; v++)
            for (int w = 0; w < 4; w++)
                write_register(ADDR_VIS + 16'(scratch_base[v] + w), draw_word(RNG_MAIN));

        prefix_events = (event_count < 3) ? event_count : 3;
        for (int scenario = 0; scenario < 3; scenario++) begin
            rng_state[RNG_TRAFFIC] = scramble(rng_state[RNG_MAIN] ^ 32'(scenario + 1)) | 32'd1;
            rng_state[RNG_HOST]    = scramble(rng_state[RNG_TRAFFIC] + 32'h5851_F42D) | 32'd1;
            ready_mode = READY_RANDOM;
            ready_percent = 40 + draw(RNG_MAIN, 60);
            set_gaps(draw(RNG_MAIN, 40), 1 + draw(RNG_MAIN, 8));
            expect_clear();
            start_points(MODE_RANDOM, 0);
            start_flashes(MODE_RANDOM, 0);
            start_host(HOST_RANDOM);
            run_cycles = 1000 + draw(RNG_MAIN, 5000);
            repeat (run_cycles) @(negedge clk);

            order = scenario;
            stagger = (scenario == 0) ? 0.0 : 1.0 + real'(draw(RNG_MAIN, 200));
            host_stop = 1'b1;
            @(negedge clk);
            #(joint_phase());
            fork
                begin
                    if (order == 2) begin
                        #(stagger);
                        @(negedge clk);
                        #(core_phase());
                    end
                    begin_core_reset();
                    #(core_reset_ns);
                    end_core_reset();
                    point_first_check = 1'b1;
                    flash_first_check = 1'b1;
                    wait (!point_busy && !point_go && !flash_busy && !flash_go);
                    build_empty_events();
                    expect_clear();
                    expect_empty_events(0);
                    checking = 1'b1;
                    start_points(MODE_LIST, 0);
                    start_flashes(MODE_LIST, 0);
                end
                begin
                    if (order == 1) begin
                        #(stagger);
                        @(negedge reg_clk);
                        #(reg_phase());
                    end
                    reg_rst_n = 1'b0;
                    reset_epoch++;
                    reg_resets++;
                    #(REG_RESET_CYCLES * REG_PERIOD_NS);
                    reg_rst_n = 1'b1;
                    last_reset_end = $realtime;
                    wait (!host_busy && !host_go);
                    read_exact(ADDR_ID, ID_VALUE, "ID read in the first reg_clk cycle after reg_rst_n");
                end
            join
            stop_host();
            $display("both_resets: scenario %0d after %0d cycles of random traffic, %0s by %0.1f ns",
                     scenario, run_cycles, (order == 0) ? "together" : (order == 1) ? "reg_rst_n later" : "rst_n later",
                     stagger);
            wait_results(20000, "empty events after both resets", 64);
            check_after_core_reset(6, 1'b1);
            for (int v = 0; v < VOLUMES; v++)
                for (int w = 0; w < 4; w++)
                    read_register(ADDR_VIS + 16'(scratch_base[v] + w));
            load_registers(LOAD_CONSTANTS);
            check_constants_loaded();
            ready_mode = READY_RANDOM;
            ready_percent = 75;
            set_gaps(20, 4);
            if (scenario < 2) begin
                run_case(prefix_events, 1, 1'b0, HOST_READS);
            end else begin
                run_case(event_count, 1, 1'b0, HOST_READS);
                check_status();
            end
        end
        $display("both_resets: %0d core and %0d register resets, %0d accesses cut", core_resets, reg_resets, aborted_accesses);

        // Requests held through both resets
        run_held_request_resets(RESET_BOTH);
        run_empty_events(0);
        load_registers(LOAD_CONSTANTS);
        check_constants_loaded();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // Test dispatch
    // Each test runs in an initial block of its own, so that the simulator
    // compiles every test as a separate routine.
    bit test_started  = 1'b0;
    bit test_finished = 1'b0;

    function automatic bit known_test(input string name);
        return name == "workload" || name == "short_clusters" || name == "edge_cases" ||
               name == "backpressure" || name == "registers" || name == "core_reset" ||
               name == "reg_reset" || name == "both_resets";
    endfunction

    initial begin
        wait (test_started);
        if (test_name == "workload") begin
            test_workload();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "short_clusters") begin
            test_short_clusters();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "edge_cases") begin
            test_edge_cases();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "backpressure") begin
            test_backpressure();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "registers") begin
            test_registers();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "core_reset") begin
            test_core_reset();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "reg_reset") begin
            test_reg_reset();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "both_resets") begin
            test_both_resets();
            test_finished = 1'b1;
        end
    end

    initial begin : main
        string forced_case;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.695;
        core_reset_ns = CORE_RESET_CYCLES * clk_period;
        seed_streams(seed);

        case (test_name)
            "workload":       case_name = "workload";
            "short_clusters": case_name = "short_clusters";
            "edge_cases":     case_name = "edge_cases";
            default:          case_name = "traffic";
        endcase
        if ($value$plusargs("case=%s", forced_case))
            case_name = forced_case;
        watchdog_ns = (test_name == "workload" || test_name == "short_clusters") ? 4.0e6 : 12.0e6;
        $display("test %s, seed %0d, case %s, clk %0.3f ns", test_name, seed, case_name, clk_period);

        if (!known_test(test_name))
            fail($sformatf("unknown test %s", test_name));
        test_started = 1'b1;
        wait (test_finished);

        $display("summary: %0d match words checked (%0d ignored), %0d register accesses (%0d cut, %0d across rst_n), worst access %0d reg_clk cycles, %0d core and %0d register resets, finished at cycle %0d",
                 matched_words, ignored_words, accesses, aborted_accesses, overlapped_accesses,
                 worst_ack_cycles, core_resets, reg_resets, cycle);
        finished = 1'b1;
        $display("BENCH PASS");
        $finish;
    end

endmodule
