diff --git a/doc/test_plan.rst b/doc/test_plan.rst
index 38f84c9..c3efbea 100644
--- a/doc/test_plan.rst
+++ b/doc/test_plan.rst
@@ -24,9 +24,11 @@ Run                                                                         Cont
 ==========================================================================  =================================================
 ``test=workload``                                                           sustained workload, event cycles figure
 ``test=short_clusters``                                                     short clusters, score latency
-``test=edge_cases,seed=1`` and ``seed=10``                                  edge, tie, bright, dark and drop events
+``test=edge_cases,seed=1`` and ``seed=10``                                  edge, tie, bright, dark and drop events, drops at
+                                                                            the clearing STATUS write (section 5.2)
 ``test=backpressure,seed=2``                                                ``mr_ready`` held low, register reads meanwhile
-``test=registers,seed=3``                                                   register map, tables loaded during sweeps
+``test=registers,seed=3``                                                   register map, tables loaded during sweeps, table
+                                                                            flag (section 5.1)
 ``test=core_reset,seed=4``                                                  ``rst_n`` alone
 ``test=reg_reset,seed=5``                                                   ``reg_rst_n`` alone
 ``test=core_reset,seed=7,verilator+rand+reset+2,verilator+seed+7``          ``rst_n`` alone, random start state
@@ -191,7 +193,105 @@ case reads the written value back instead of 0. With the sweeps started at
 the acknowledge, an acknowledged ``reg_rst_n`` case sees ``reg_ack`` rise 9
 ``reg_clk`` cycles after the release.
 
-5 Gate-level simulation
+5 Revision 2 cases
+==================
+
+Revision 2 makes STATUS bit 31 a table flag, counts a drop in the cycle of the
+clearing STATUS write, and reads 0x4E464D02 from ID (interface document,
+section 8). Every ID read of the testbench expects the new value. Every STATUS
+read checks bits 30:24 as 0 and bit 31 against a model of the flag, which is
+clear after power-up, ``rst_n`` and a STATUS write. A table write that may have
+met a sweep, such as one of the background traffic, leaves the model open, and
+the next read decides it. A set flag must then read 1 until a STATUS write or
+``rst_n``.
+
+5.1 Table flag
+--------------
+
+The flag cases run at the end of ``test=registers,seed=3``. Each of the
+three sweeps below is a dark event in every volume: 256 points in eight
+clusters of 32 and eight flashes, 2,048 sweep cycles, with one to three points
+of a lower cluster, one to four points beyond the 256th and one or two flashes
+beyond the 8th. A set flag is therefore read in the same word as counts that
+are not 0, and STATUS must match them exactly. An access that must meet a sweep
+starts at least 300 cycles after the event's last input word and ends at least
+300 cycles before the earliest end of the sweep, well away from its first and
+last point reads. An access outside that window fails the run.
+
+The table below gives the steps, which cover all four volumes.
+
+==============================================  ==================================================
+Step                                            Check
+==============================================  ==================================================
+table write in every volume between sweeps      flag reads 0
+first sweep: a table read and a LIGHT_YIELD     flag reads 0 in every volume during the sweep
+write in every volume
+first sweep: table write in volumes 0 and 2     during the sweep the flag reads 1 in volumes 0 and
+                                                2 and 0 in volumes 1 and 3, and it reads the same
+                                                twice after the event
+table write in volumes 1 and 3 between          flags unchanged
+sweeps, empty events, table reads
+second sweep: table write in volumes 1 and 3,   flag reads 1 in every volume, twice after the
+then empty events                               event and again after the empty events
+``reg_rst_n``                                   flag and counts kept
+STATUS write                                    STATUS reads 0
+third sweep: table write in every volume,       flag reads 1 before the reset, STATUS reads 0
+then ``rst_n``                                  after it, and the table words are kept
+==============================================  ==================================================
+
+5.2 Drop in the cycle of the clearing write
+-------------------------------------------
+
+The clearing cases run at the end of ``test=edge_cases`` (seeds 1 and 10), one
+for each kind of drop, in volume (n + seed) mod 4 for kind n. The testbench
+sees only the top ports, so it places the drop by replays of one event. A
+replay sends the volume kept words followed by a continuous stream of dropped
+words of one kind, with no gaps and ``mr_ready`` held at 1.
+
+=========================  ==============================================  ==========  =========
+Kind                       Stream                                          Drops sent  Lead
+=========================  ==============================================  ==========  =========
+point beyond the 256th     256 points, then 200 points                     200         296
+point of a lower cluster   one point of cluster 31, then 200 points of     200         40
+                           clusters 0 to 30
+flash beyond the 8th       8 flashes, then 30 flashes                      30          156
+=========================  ==============================================  ==========  =========
+
+In each replay a STATUS access of the volume is raised at a ``reg_clk``
+falling edge chosen so that the next four rising edges keep 0.5 ns from every
+``clk`` edge. In every replay of one kind the first rising edge lies within
+0.1 ns of the same ``clk`` phase, so the request reaches the ``clk`` domain in
+the same cycle. The stream starts the lead (in ``clk`` cycles) plus a shift s
+before the cycle that samples that edge. Every replay with the same shift
+therefore drives the same word on the partition's bus in the same cycle. After
+each replay STATUS must count every drop sent, with the other fields 0.
+
+A read replay returns R(s), the drops driven before its address word. The
+word that would have been driven in the address word's cycle waits behind the
+register words. For a clearing write at the same shift it is driven in the
+cycle after the data word, which is the cycle whose drop revision 2 counts as
+the first of the new period. With the stream one cycle earlier that word goes
+ahead of the address word, so R(s + 1) = R(s) + 1 exactly when it is a counted
+drop. The testbench reads at s = 0, 1, 2 and so on until R rises, and then
+replays the shift before the rise with a clearing write. The count after that
+event must be the drops sent less R(s). Revision 1 loses that drop and reads
+one less. For points every word is a drop, so R must rise at s = 0. For flashes
+the rise shows which of a flash's seven bus words carries its count. The run
+also fails when R(s) is below 2 or within 4 of the drops sent, since the
+access would then not lie among the dropped words.
+
+On the revision 1 RTL of release 1.1 both ``edge_cases`` runs fail at their
+first clearing case, with one drop fewer than expected (154 against 155 for
+seed 1), and with that check reporting instead of stopping, the lower-cluster
+and flash cases also read one less. The ``registers`` run fails at its first
+ID read. With the revision 1 ID expected instead, it fails at the first table
+write in mid-sweep, where STATUS[0] reads 0x00030204 with the flag clear.
+
+The method assumes that a read's address word leaves the top in the same
+cycle as a write's for the same request edge. The interface document gives
+the data word's cycle relative to the address word but not this.
+
+6 Gate-level simulation
 =======================
 
 Sign-off's ``gatesim`` check takes no selection of runs. It repeats every one
@@ -208,7 +308,7 @@ checks of section 4 therefore also run at gate level, and need netlists
 synthesized from the present register bridge. A netlist that holds the
 earlier bridge fails them.
 
-6 Cases not tested
+7 Cases not tested
 ==================
 
 The cases below are not tested, for the reason given.
@@ -226,4 +326,8 @@ lowers ``reg_req`` as usual                 handshake across both resets is test
                                             run.
 ``test_mode`` at 1 during a reset           The bench holds ``test_mode`` at 0, and the synchronizer bypass
                                             belongs to scan shift.
+a table write within a few cycles of a      The interface document leaves the flag open there.
+sweep's first or last point read
+a table write in the cycle of a clearing    The two never meet, because the partition serves one register
+STATUS write                                access at a time.
 ==========================================  ================================================================
diff --git a/model/nishio_model.py b/model/nishio_model.py
index 2cd8005..5d4c40c 100644
--- a/model/nishio_model.py
+++ b/model/nishio_model.py
@@ -18,7 +18,7 @@ PRED_MAX = (1 << 24) - 1
 COUNT_MAX = 255
 LN_ZERO = -2048
 LN_TWO = 1420
-ID_VALUE = 0x4E464D01
+ID_VALUE = 0x4E464D02
 
 ADDR_ID = 0x0000
 ADDR_DRIFT_SCALE = 0x0001
@@ -224,6 +224,7 @@ class Volume:
     def reset(self):
         self.light_yield = 0
         self.status = [0, 0, 0]
+        self.table_flag = 0
         self.event_count = 0
         self.point_events = []
         self.flash_events = []
@@ -236,12 +237,23 @@ class Volume:
     def count_drop(self, kind):
         self.status[kind] = min(COUNT_MAX, self.status[kind] + 1)
 
+    # A drop in the cycle of the clearing write counts after it, so a caller
+    # that models that cycle clears first and then takes the drop.
+    def clear_status(self):
+        self.status = [0, 0, 0]
+        self.table_flag = 0
+
     def status_word(self):
-        return self.status[0] | self.status[1] << 8 | self.status[2] << 16
+        return (self.status[0] | self.status[1] << 8 | self.status[2] << 16
+                | self.table_flag << 31)
 
-    def load(self, address, data):
+    # Events are scored at once when both markers are in, so the model has no
+    # sweep of its own. The caller says whether a write falls in one.
+    def load(self, address, data, sweeping=False):
         self.table[address] = data
         self.rows.pop(address >> 2, None)
+        if sweeping:
+            self.table_flag = 1
 
     def visibility(self, voxel):
         if voxel in self.rows:
@@ -362,7 +374,7 @@ class NishioModel:
 
     # register port
 
-    def write(self, address, data):
+    def write(self, address, data, sweeping=False):
         data &= 0xFFFFFFFF
         if address == ADDR_DRIFT_SCALE:
             self.drift_scale = data & 0xFFFF
@@ -371,10 +383,10 @@ class NishioModel:
         elif ADDR_LIGHT_YIELD <= address < ADDR_LIGHT_YIELD + VOLUMES:
             self.volumes[address - ADDR_LIGHT_YIELD].light_yield = data & 0xFF
         elif ADDR_STATUS <= address < ADDR_STATUS + VOLUMES:
-            self.volumes[address - ADDR_STATUS].status = [0, 0, 0]
+            self.volumes[address - ADDR_STATUS].clear_status()
         elif ADDR_VIS <= address < ADDR_VIS + VOLUMES * VIS_STRIDE:
             volume, local = divmod(address - ADDR_VIS, VIS_STRIDE)
-            self.volumes[volume].load(local, data)
+            self.volumes[volume].load(local, data, sweeping)
 
     def read(self, address):
         if address == ADDR_ID:
diff --git a/rtl/partition/dist_decoder.v b/rtl/partition/dist_decoder.v
index 2ecb969..4b9fa3a 100644
--- a/rtl/partition/dist_decoder.v
+++ b/rtl/partition/dist_decoder.v
@@ -44,6 +44,10 @@ module dist_decoder (
     input  wire        table_access_done,
     input  wire [31:0] table_access_rdata,
 
+    // table flag sources
+    input  wire        table_write_enable,
+    input  wire        sweep_active,
+
     output reg  [7:0]  light_yield,
 
     // register response
@@ -552,16 +556,16 @@ module dist_decoder (
         .gated_clk (status_clk)
     );
 
-    // A drop in the cycle of the clearing write is lost
+    // A drop in the cycle of the clearing write starts the new period at 1
     always @(posedge status_clk or negedge reset_n) begin
         if (!reset_n) begin
             status_beyond     <= 8'd0;
             status_flash      <= 8'd0;
             status_decreasing <= 8'd0;
         end else if (status_clear) begin
-            status_beyond     <= 8'd0;
-            status_flash      <= 8'd0;
-            status_decreasing <= 8'd0;
+            status_beyond     <= {7'd0, drop_beyond};
+            status_flash      <= {7'd0, flash_drop};
+            status_decreasing <= {7'd0, drop_decreasing};
         end else begin
             if (drop_beyond && (status_beyond != 8'hFF)) begin
                 status_beyond <= status_beyond + 8'd1;
@@ -575,8 +579,24 @@ module dist_decoder (
         end
     end
 
+    // Table flag
+    // The flag takes clk, not status_clk, to leave the routed enable of
+    // u_status_gate as it is. A set term on that enable would also clock the
+    // counts on every table write during a sweep.
+    reg status_table_flag;
+
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            status_table_flag <= 1'b0;
+        end else if (table_write_enable && sweep_active) begin
+            status_table_flag <= 1'b1;
+        end else if (status_clear) begin
+            status_table_flag <= 1'b0;
+        end
+    end
+
     // Response data
-    wire [31:0] status_word     = {8'd0, status_decreasing, status_flash, status_beyond};
+    wire [31:0] status_word     = {status_table_flag, 7'd0, status_decreasing, status_flash, status_beyond};
     wire [31:0] local_read_data = light_yield_select ? {24'd0, light_yield}
                                 : status_select      ? status_word
                                 :                      32'd0;
diff --git a/rtl/partition/scoring_pipeline.v b/rtl/partition/scoring_pipeline.v
index 686831e..9b525b3 100644
--- a/rtl/partition/scoring_pipeline.v
+++ b/rtl/partition/scoring_pipeline.v
@@ -20,6 +20,7 @@ module scoring_pipeline #(
     input  wire [31:0]  table_access_wdata,
     output wire         table_access_done,
     output wire [31:0]  table_access_rdata,
+    output wire         table_write_enable,
     output wire         score_valid,
     output wire         score_matrix,
     output wire [4:0]   score_cluster,
@@ -89,7 +90,8 @@ module scoring_pipeline #(
         .access_write_data (table_access_wdata),
         .access_done       (table_access_done),
         .access_read_data  (table_access_rdata),
-        .visibility        (visibility)
+        .visibility        (visibility),
+        .write_enable      (table_write_enable)
     );
 
     // ------------------------------------------------------------------------
diff --git a/rtl/partition/visibility_table.v b/rtl/partition/visibility_table.v
index 1905ba6..4b3608e 100644
--- a/rtl/partition/visibility_table.v
+++ b/rtl/partition/visibility_table.v
@@ -14,7 +14,8 @@ module visibility_table (
     input  wire [31:0]  access_write_data,
     output reg          access_done,
     output reg  [31:0]  access_read_data,
-    output wire [127:0] visibility
+    output wire [127:0] visibility,
+    output reg          write_enable
 );
 
     // ------------------------------------------------------------------------
@@ -74,7 +75,6 @@ module visibility_table (
 
     reg enable_west;
     reg enable_east;
-    reg write_enable;
     reg west_read;
     reg east_read;
 
diff --git a/rtl/partition/volume_matcher.v b/rtl/partition/volume_matcher.v
index b6f3a01..e4351b6 100644
--- a/rtl/partition/volume_matcher.v
+++ b/rtl/partition/volume_matcher.v
@@ -73,6 +73,7 @@ module volume_matcher #(
     wire [31:0]  table_access_wdata;
     wire         table_access_done;
     wire [31:0]  table_access_rdata;
+    wire         table_write_enable;
     wire [7:0]   light_yield;
 
     wire         response_valid;
@@ -120,6 +121,8 @@ module volume_matcher #(
     // ------------------------------------------------------------------------
     // Units
     // ------------------------------------------------------------------------
+    // point_read_enable is the sequencer's sweep_active flip-flop, so the table
+    // flag is fed from it and the sequencer keeps its ports.
     dist_decoder u_decoder (
         .clk                  (clk),
         .reset_n              (partition_reset_n),
@@ -152,6 +155,8 @@ module volume_matcher #(
         .table_access_wdata   (table_access_wdata),
         .table_access_done    (table_access_done),
         .table_access_rdata   (table_access_rdata),
+        .table_write_enable   (table_write_enable),
+        .sweep_active         (point_read_enable),
         .light_yield          (light_yield),
         .response_valid       (response_valid),
         .response_data        (response_data)
@@ -225,6 +230,7 @@ module volume_matcher #(
         .table_access_wdata   (table_access_wdata),
         .table_access_done    (table_access_done),
         .table_access_rdata   (table_access_rdata),
+        .table_write_enable   (table_write_enable),
         .score_valid          (score_valid),
         .score_matrix         (score_matrix),
         .score_cluster        (score_cluster),
diff --git a/rtl/top/register_bridge.v b/rtl/top/register_bridge.v
index 127ad10..966a3ad 100644
--- a/rtl/top/register_bridge.v
+++ b/rtl/top/register_bridge.v
@@ -26,7 +26,7 @@ module register_bridge (
     input  wire [31:0] response_data
 );
 
-    localparam [31:0] CHIP_ID = 32'h4E46_4D01;
+    localparam [31:0] CHIP_ID = 32'h4E46_4D02;
 
     localparam [1:0] PORT_IDLE    = 2'd0;
     localparam [1:0] PORT_REQUEST = 2'd1;
diff --git a/tb/nishio_fm_tb.sv b/tb/nishio_fm_tb.sv
index e6dac81..8382405 100644
--- a/tb/nishio_fm_tb.sv
+++ b/tb/nishio_fm_tb.sv
@@ -29,7 +29,7 @@ module nishio_fm_tb;
     localparam logic [15:0] ADDR_LIGHT_YIELD = 16'h0010;
     localparam logic [15:0] ADDR_STATUS      = 16'h0020;
     localparam logic [15:0] ADDR_VIS         = 16'h1000;
-    localparam logic [31:0] ID_VALUE         = 32'h4E46_4D01;
+    localparam logic [31:0] ID_VALUE         = 32'h4E46_4D02;
 
     // ========================================================================
     // Bench limits
@@ -93,6 +93,10 @@ module nishio_fm_tb;
     localparam int KIND_VIS      = 3;
     localparam int KIND_UNLISTED = 4;
 
+    localparam int FLAG_CLEAR = 0;
+    localparam int FLAG_SET   = 1;
+    localparam int FLAG_OPEN  = 2;
+
     // ========================================================================
     // Ports and design
     // ========================================================================
@@ -278,8 +282,12 @@ module nishio_fm_tb;
     int          loaded_cells       [0:3][0:63];
     int          loaded_cell_count  [0:3];
 
+    // A patched copy of the project passes its own case folder
     function automatic string case_file(input string name);
-        return {"tests/cases/", case_name, "/", name};
+        string root;
+        if (!$value$plusargs("cases=%s", root))
+            root = "tests/cases";
+        return {root, "/", case_name, "/", name};
     endfunction
 
     int     events_seen   [0:3];
@@ -949,6 +957,10 @@ module nishio_fm_tb;
     logic [31:0] status_ceiling [0:3];
     bit          status_ceiling_valid = 1'b0;
 
+    // Table flag of each volume. A table write that may have met a sweep leaves it open.
+    int          table_flag [0:3];
+    bit          tables_idle = 1'b0;
+
     always @(posedge reg_ack)
         ack_rise_ns = $realtime;
 
@@ -1022,8 +1034,10 @@ module nishio_fm_tb;
             vis_value[i]     = 32'd0;
             vis_alt[i]       = 32'd0;
         end
-        for (int v = 0; v < VOLUMES; v++)
+        for (int v = 0; v < VOLUMES; v++) begin
             status_floor[v] = 32'd0;
+            table_flag[v]   = FLAG_CLEAR;
+        end
         status_ceiling_valid = 1'b0;
     endfunction
 
@@ -1032,8 +1046,10 @@ module nishio_fm_tb;
             top_prior[i] = top_value[i];
             top_value[i] = 32'd0;
         end
-        for (int v = 0; v < VOLUMES; v++)
+        for (int v = 0; v < VOLUMES; v++) begin
             status_floor[v] = 32'd0;
+            table_flag[v]   = FLAG_CLEAR;
+        end
         status_ceiling_valid = 1'b0;
     endfunction
 
@@ -1168,14 +1184,30 @@ module nishio_fm_tb;
                 vis_known[i] = 1'b1;
                 vis_alt_valid[i] = 1'b0;
             end
+            if (!tables_idle && table_flag[i / 2048] == FLAG_CLEAR)
+                table_flag[i / 2048] = FLAG_OPEN;
         end else if (kind == KIND_STATUS) begin
             i = int'(address - ADDR_STATUS);
             status_floor[i] = 32'd0;
             if (!done)
                 status_ceiling_valid = 1'b0;
+            if (done)
+                table_flag[i] = FLAG_CLEAR;
+            else if (table_flag[i] == FLAG_SET)
+                table_flag[i] = FLAG_OPEN;
         end
     endfunction
 
+    function automatic void check_table_flag(input int v, input logic [31:0] value, input string what);
+        if (value[31] !== 1'b0 && value[31] !== 1'b1)
+            fail($sformatf("%s: STATUS[%0d] read %08h", what, v, value));
+        if (table_flag[v] == FLAG_CLEAR && value[31])
+            fail($sformatf("%s: STATUS[%0d] read %08h with the table flag set, expected it clear", what, v, value));
+        if (table_flag[v] == FLAG_SET && !value[31])
+            fail($sformatf("%s: STATUS[%0d] read %08h with the table flag clear, expected it set", what, v, value));
+        table_flag[v] = value[31] ? FLAG_SET : FLAG_CLEAR;
+    endfunction
+
     function automatic void check_read(input logic [15:0] address, input logic [31:0] value, input bit overlapped);
         int kind;
         int i;
@@ -1197,9 +1229,10 @@ module nishio_fm_tb;
             end
             KIND_STATUS: begin
                 i = int'(address - ADDR_STATUS);
-                if (value[31:24] !== 8'd0)
-                    fail($sformatf("STATUS[%0d] read %08h with bits 31:24 set", i, value));
+                if (value[30:24] !== 7'd0)
+                    fail($sformatf("STATUS[%0d] read %08h with bits 30:24 set", i, value));
                 if (!overlapped) begin
+                    check_table_flag(i, value, "STATUS read");
                     for (int b = 0; b < 3; b++) begin
                         if (value[8*b +: 8] < status_floor[i][8*b +: 8])
                             fail($sformatf("STATUS[%0d] read %08h, a count fell below the earlier %08h", i, value, status_floor[i]));
@@ -1256,6 +1289,25 @@ module nishio_fm_tb;
             fail($sformatf("%s: %04h read %08h, expected %08h", what, address, rdata, expected));
     endtask
 
+    // STATUS read, counts exact and the flag as modelled
+    task automatic read_status(input int v, input logic [31:0] counts, input string what);
+        logic [31:0] rdata;
+        bit done;
+        bit overlapped;
+        reg_access(1'b0, ADDR_STATUS + 16'(v), 32'd0, rdata, done, overlapped);
+        if (!done)
+            fail($sformatf("%s: the read of STATUS[%0d] was cut", what, v));
+        if (rdata[30:0] !== counts[30:0])
+            fail($sformatf("%s: STATUS[%0d] read %08h, expected counts %08h", what, v, rdata, counts[30:0]));
+        check_table_flag(v, rdata, what);
+        status_floor[v] = counts;
+    endtask
+
+    task automatic read_status_flag(input int v, input logic [31:0] counts, input bit flag, input string what);
+        table_flag[v] = flag ? FLAG_SET : FLAG_CLEAR;
+        read_status(v, counts, what);
+    endtask
+
     // Accesses of regs.hex, all or the constants (below the table) or the rest
     task automatic load_registers(input int part);
         logic [15:0] address;
@@ -1635,7 +1687,7 @@ module nishio_fm_tb;
 
     task automatic check_status();
         for (int v = 0; v < VOLUMES; v++)
-            read_exact(ADDR_STATUS + 16'(v), status_expected[v], $sformatf("STATUS[%0d] after case %s", v, case_name));
+            read_status(v, status_expected[v], $sformatf("STATUS[%0d] after case %s", v, case_name));
         for (int v = 0; v < VOLUMES; v++)
             status_floor[v] = status_expected[v];
     endtask
@@ -1773,6 +1825,7 @@ module nishio_fm_tb;
         run_tie_events(event_count + 5, 6);
         run_edge_events(event_count + 11, 6);
         check_status();
+        run_clearing_drops(event_count + 17);
     endtask
 
     task automatic test_backpressure();
@@ -1867,6 +1920,7 @@ module nishio_fm_tb;
         run_bright_events(2 * event_count + 4, 2);
         run_tie_events(2 * event_count + 6, 4);
         check_constants_loaded();
+        run_table_flag_checks(2 * event_count + 10);
         $display("registers: worst access %0d reg_clk cycles against %0d", worst_ack_cycles, ACCESS_REG_CYCLES);
     endtask
 
@@ -1944,7 +1998,7 @@ module nishio_fm_tb;
         start_flashes(MODE_LIST, 0);
         wait_results(20000, "drop events");
         for (int v = 0; v < VOLUMES; v++)
-            read_exact(ADDR_STATUS + 16'(v), status_ceiling[v], $sformatf("STATUS[%0d] after the drop events", v));
+            read_status(v, status_ceiling[v], $sformatf("STATUS[%0d] after the drop events", v));
     endtask
 
     // Score code of a sum, kept in full
@@ -3140,6 +3194,458 @@ module nishio_fm_tb;
         check_constants_loaded();
     endtask
 
+    // ------------------------------------------------------------------------
+    // Table flag
+    // ------------------------------------------------------------------------
+
+    logic [31:0] flag_counts [0:3];
+    longint      sweep_from = 0;
+    longint      sweep_to   = 0;
+
+    function automatic logic [15:0] scratch_word(input int v);
+        return ADDR_VIS + 16'(scratch_base[v] + int'(draw(RNG_MAIN, 4)));
+    endfunction
+
+    function automatic void check_in_sweep(input longint start, input string what);
+        if (start < sweep_from || cycle > sweep_to)
+            fail($sformatf("bench: the %s ran from clk cycle %0d to %0d, outside the middle of the sweeps (%0d to %0d)",
+                           what, start, cycle, sweep_from, sweep_to));
+    endfunction
+
+    // Dark events of 2,048 sweep cycles in every volume, with a few drops of
+    // each kind. The drift constants must already put every point above the volume.
+    task automatic start_long_sweeps(input int tag);
+        int           down   [0:3];
+        int           extra  [0:3];
+        int           spare  [0:3];
+        logic [31:0]  volume_points [0:3][0:299];
+        int           volume_count  [0:3];
+        logic [23:0]  codes  [0:3][0:7];
+        logic [191:0] vector;
+        longint       sum;
+        int           index;
+        int           best;
+        bit           used [0:7];
+
+        for (int v = 0; v < VOLUMES; v++) begin
+            down[v]  = 1 + draw(RNG_MAIN, 3);
+            extra[v] = 1 + draw(RNG_MAIN, 4);
+            spare[v] = 1 + draw(RNG_MAIN, 2);
+            volume_count[v] = 0;
+            for (int p = 0; p < 256 + extra[v]; p++) begin
+                volume_points[v][volume_count[v]] = {2'(v), 1'b0, 5'((p < 256) ? 2 * (p / 32) : 14),
+                                                     8'(1 + draw(RNG_MAIN, 255)), 6'(draw(RNG_MAIN, 64)),
+                                                     10'(424 + draw(RNG_MAIN, 600))};
+                volume_count[v]++;
+                if (p == 128)
+                    for (int d = 0; d < down[v]; d++) begin
+                        volume_points[v][volume_count[v]] = plain_point(v, 0);
+                        volume_count[v]++;
+                    end
+            end
+            flag_counts[v] = add_counts(flag_counts[v], {8'd0, 8'(down[v]), 8'(spare[v]), 8'(extra[v])});
+        end
+
+        // Volumes interleaved, markers last
+        index = 0;
+        for (int p = 0; p < 300; p++)
+            for (int v = 0; v < VOLUMES; v++)
+                if (p < volume_count[v]) begin
+                    point_list[index] = volume_points[v][p];
+                    index++;
+                end
+        for (int v = 0; v < VOLUMES; v++) begin
+            point_list[index] = marked_point(v);
+            index++;
+        end
+        point_list_count = index;
+
+        index = 0;
+        for (int f = 0; f < 10; f++)
+            for (int v = 0; v < VOLUMES; v++)
+                if (f < 8 + spare[v]) begin
+                    flash_list[index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
+                    flash_list[index][63:61] = {2'(v), 1'b0};
+                    index++;
+                    sum = 0;
+                    for (int d = 0; d < 16; d++) begin
+                        vector[12*d +: 12] = 12'(draw(RNG_MAIN, 4096));
+                        sum += vector[12*d +: 12];
+                    end
+                    if (f < 8)
+                        codes[v][f] = score_code(16 * sum);
+                    for (int b = 0; b < 3; b++) begin
+                        flash_list[index] = vector[64*b +: 64];
+                        index++;
+                    end
+                end
+        for (int v = 0; v < VOLUMES; v++) begin
+            flash_list[index] = {draw_word(RNG_JUNK), draw_word(RNG_JUNK)};
+            flash_list[index][63:61] = {2'(v), 1'b1};
+            index++;
+        end
+        flash_list_count = index;
+
+        // Clusters in order, flashes by code
+        expect_clear();
+        for (int v = 0; v < VOLUMES; v++) begin
+            for (int f = 0; f < 8; f++)
+                used[f] = 1'b0;
+            for (int r = 0; r < 8; r++) begin
+                best = -1;
+                for (int f = 0; f < 8; f++)
+                    if (!used[f] && (best < 0 || codes[v][f] < codes[v][best]))
+                        best = f;
+                used[best] = 1'b1;
+                expect_push({2'(v), 1'b0, 5'(2 * r), 3'(best), 5'(tag), codes[v][best][23:8]});
+            end
+            expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(tag), 16'd8});
+        end
+        checking = 1'b1;
+
+        // A sweep starts within 64 cycles of its inputs and lasts 2,048
+        // cycles, so 300 cycles are kept clear at either end
+        start_points(MODE_LIST, 0);
+        start_flashes(MODE_LIST, 0);
+        wait (!point_busy && !point_go && !flash_busy && !flash_go);
+        sweep_from = cycle + 300;
+        sweep_to   = cycle + 2048 - 8 - 300;
+        while (cycle < sweep_from)
+            @(negedge clk);
+    endtask
+
+    task automatic sweep_write(input logic [15:0] address, input logic [31:0] data, input string what);
+        longint start;
+        start = cycle;
+        write_register(address, data);
+        check_in_sweep(start, what);
+    endtask
+
+    task automatic sweep_status(input int v, input bit flag, input string what);
+        longint start;
+        start = cycle;
+        read_status_flag(v, flag_counts[v], flag, what);
+        check_in_sweep(start, what);
+    endtask
+
+    // Table flag in every volume
+    task automatic run_table_flag_checks(input int tag_base);
+        logic [15:0] address;
+        longint      start;
+
+        ready_mode = READY_ALWAYS;
+        set_gaps(0, 1);
+        for (int v = 0; v < VOLUMES; v++) begin
+            write_register(ADDR_STATUS + 16'(v), draw_word(RNG_MAIN));
+            read_status_flag(v, 32'd0, 1'b0, "flag checks, start");
+            flag_counts[v] = 32'd0;
+        end
+
+        // Table writes between sweeps
+        tables_idle = 1'b1;
+        for (int v = 0; v < VOLUMES; v++) begin
+            address = scratch_word(v);
+            write_register(address, draw_word(RNG_MAIN));
+            read_register(address);
+        end
+        tables_idle = 1'b0;
+        for (int v = 0; v < VOLUMES; v++)
+            read_status_flag(v, 32'd0, 1'b0, "after a table write between sweeps");
+
+        write_register(ADDR_DRIFT_SCALE, 32'h0000_0000);
+        write_register(ADDR_DRIFT_BASE, 32'h0000_05A8);
+
+        // First sweep: table reads and LIGHT_YIELD writes, then table writes in volumes 0 and 2
+        start_long_sweeps(tag_base);
+        for (int v = 0; v < VOLUMES; v++) begin
+            start = cycle;
+            read_register(scratch_word(v));
+            check_in_sweep(start, "table read");
+            sweep_write(ADDR_LIGHT_YIELD + 16'(v), top_value[2 + v], "LIGHT_YIELD write");
+        end
+        for (int v = 0; v < VOLUMES; v++)
+            sweep_status(v, 1'b0, "after a table read and a LIGHT_YIELD write in mid-sweep");
+        for (int v = 0; v < VOLUMES; v += 2)
+            sweep_write(scratch_word(v), draw_word(RNG_MAIN), "table write");
+        for (int v = 0; v < VOLUMES; v++)
+            sweep_status(v, v % 2 == 0, "in mid-sweep, after table writes in volumes 0 and 2");
+        $display("table flag: first sweep's accesses from clk cycle %0d to %0d, window %0d to %0d",
+                 sweep_from, cycle, sweep_from, sweep_to);
+        wait_results(40000, "first flag sweep", 64);
+        for (int pass = 0; pass < 2; pass++)
+            for (int v = 0; v < VOLUMES; v++)
+                read_status_flag(v, flag_counts[v], v % 2 == 0, "after the first flag sweep");
+
+        // Between sweeps, then more traffic
+        tables_idle = 1'b1;
+        for (int v = 1; v < VOLUMES; v += 2)
+            write_register(scratch_word(v), draw_word(RNG_MAIN));
+        tables_idle = 1'b0;
+        run_empty_events(tag_base + 1);
+        for (int n = 0; n < 8; n++)
+            read_register(random_known_vis(RNG_MAIN));
+        for (int v = 0; v < VOLUMES; v++)
+            read_status_flag(v, flag_counts[v], v % 2 == 0, "after table writes between sweeps and empty events");
+
+        // Second sweep: table writes in volumes 1 and 3
+        start_long_sweeps(tag_base + 2);
+        for (int v = 1; v < VOLUMES; v += 2)
+            sweep_write(scratch_word(v), draw_word(RNG_MAIN), "table write");
+        wait_results(40000, "second flag sweep", 64);
+        for (int pass = 0; pass < 2; pass++)
+            for (int v = 0; v < VOLUMES; v++)
+                read_status_flag(v, flag_counts[v], 1'b1, "after the second flag sweep");
+        run_empty_events(tag_base + 3);
+        for (int v = 0; v < VOLUMES; v++)
+            read_status_flag(v, flag_counts[v], 1'b1, "after the second flag sweep and empty events");
+
+        // Register port reset keeps flag and counts
+        @(negedge reg_clk);
+        #(reg_phase());
+        pulse_reg_reset();
+        for (int v = 0; v < VOLUMES; v++)
+            read_status_flag(v, flag_counts[v], 1'b1, "after reg_rst_n");
+
+        // Clearing write
+        for (int v = 0; v < VOLUMES; v++) begin
+            write_register(ADDR_STATUS + 16'(v), draw_word(RNG_MAIN));
+            read_status_flag(v, 32'd0, 1'b0, "after a clearing write");
+            flag_counts[v] = 32'd0;
+        end
+
+        // Third sweep with table writes everywhere, then rst_n
+        start_long_sweeps(tag_base + 4);
+        for (int v = 0; v < VOLUMES; v++)
+            sweep_write(scratch_word(v), draw_word(RNG_MAIN), "table write");
+        wait_results(40000, "third flag sweep", 64);
+        for (int v = 0; v < VOLUMES; v++)
+            read_status_flag(v, flag_counts[v], 1'b1, "after the third flag sweep");
+        pulse_core_reset();
+        repeat (8) @(negedge clk);
+        for (int v = 0; v < VOLUMES; v++)
+            read_status_flag(v, 32'd0, 1'b0, "after rst_n");
+        for (int v = 0; v < VOLUMES; v++)
+            for (int w = 0; w < 4; w++)
+                read_register(ADDR_VIS + 16'(scratch_base[v] + w));
+        load_registers(LOAD_CONSTANTS);
+        check_constants_loaded();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Drops at the clearing STATUS write
+    // ------------------------------------------------------------------------
+
+    localparam int DROP_BEYOND = 0;
+    localparam int DROP_FLASH  = 1;
+    localparam int DROP_DOWN   = 2;
+
+    real reg_fall_ns  = 0.0;
+    real replay_phase = 0.0;
+    bit  replay_set   = 1'b0;
+    int  drop_tag [0:3];
+
+    always @(negedge reg_clk)
+        reg_fall_ns = $realtime;
+
+    function automatic string drop_label(input int kind);
+        if (kind == DROP_BEYOND)
+            return "point beyond the 256th";
+        if (kind == DROP_FLASH)
+            return "flash beyond the 8th";
+        return "point of a lower cluster";
+    endfunction
+
+    function automatic real clk_rise_offset(input real when);
+        real offset;
+        offset = when - clk_rise_ns;
+        return offset - clk_period * $floor(offset / clk_period);
+    endfunction
+
+    // Picks a reg_clk falling edge at least lead clk cycles ahead for a
+    // request. Its next four rising edges keep 0.5 ns from every clk edge,
+    // and within one replay the first sits within 0.1 ns of the same clk
+    // phase, so the request reaches the clk domain in the same cycle of the
+    // stream every time. Called at a clk falling edge.
+    task automatic plan_request(input int lead, output real request_ns, output longint sample_cycle);
+        real when;
+        real offset;
+        bit  fits;
+        for (int k = 1; k < 4000; k++) begin
+            when = reg_fall_ns + REG_PERIOD_NS * k;
+            if (when < $realtime + (lead + 4) * clk_period)
+                continue;
+            fits = 1'b1;
+            for (int m = 0; m < 4; m++) begin
+                offset = clk_rise_offset(when + REG_PERIOD_NS / 2.0 + REG_PERIOD_NS * m);
+                if (offset < 0.5 || offset > clk_period - 0.5)
+                    fits = 1'b0;
+            end
+            offset = clk_rise_offset(when + REG_PERIOD_NS / 2.0);
+            if (replay_set && (offset > replay_phase + 0.1 || offset < replay_phase - 0.1))
+                fits = 1'b0;
+            if (fits) begin
+                if (!replay_set) begin
+                    replay_phase = offset;
+                    replay_set = 1'b1;
+                end
+                request_ns = when;
+                sample_cycle = cycle + longint'($floor((when + REG_PERIOD_NS / 2.0 - clk_rise_ns) / clk_period)) + 1;
+                return;
+            end
+        end
+        fail("bench: no reg_clk edge within 4,000 cycles fits the replay's phase");
+    endtask
+
+    // One event that ends in a stream of dropped words of one kind, with a
+    // STATUS read or clearing write at a planned edge. A larger shift starts
+    // the stream earlier.
+    task automatic drop_replay(input int v, input int kind, input int shift, input bit clear,
+                               output int at_access, output int after, output int total);
+        int          lead;
+        int          index;
+        real         request_ns;
+        longint      sample_cycle;
+        logic [31:0] rdata;
+        logic [31:0] mask;
+        bit          done;
+        bit          overlapped;
+
+        // Kept words, then dropped ones; the same words in every replay
+        point_list_count = 0;
+        flash_list_count = 0;
+        if (kind == DROP_FLASH) begin
+            total = 30;
+            lead = 56 + 100;
+            for (int f = 0; f < 8 + total; f++) begin
+                flash_list[flash_list_count] = {2'(v), 1'b0, 45'd0, 16'(f)};
+                flash_list_count++;
+                for (int b = 0; b < 3; b++) begin
+                    flash_list[flash_list_count] = {16'(f), 16'(b), 32'h0123_4567};
+                    flash_list_count++;
+                end
+            end
+        end else if (kind == DROP_BEYOND) begin
+            total = 200;
+            lead = 256 + 40;
+            for (int p = 0; p < 256 + total; p++) begin
+                point_list[point_list_count] = {2'(v), 1'b0, 5'((p < 256) ? p / 32 : 31), 8'(p), 16'h1234};
+                point_list_count++;
+            end
+        end else begin
+            total = 200;
+            lead = 40;
+            point_list[point_list_count] = {2'(v), 1'b0, 5'd31, 8'd1, 16'h1234};
+            point_list_count++;
+            for (int p = 0; p < total; p++) begin
+                point_list[point_list_count] = {2'(v), 1'b0, 5'(p % 31), 8'(p), 16'h1234};
+                point_list_count++;
+            end
+        end
+        point_list[point_list_count] = {2'(v), 1'b1, 29'd0};
+        point_list_count++;
+        flash_list[flash_list_count] = {2'(v), 1'b1, 61'd0};
+        flash_list_count++;
+
+        expect_clear();
+        expect_push({2'(v), 1'b1, 5'd0, 3'd0, 5'(drop_tag[v]), 16'd0});
+        drop_tag[v]++;
+        checking = 1'b1;
+
+        // Stream start counted back from the cycle that samples the request
+        @(negedge clk);
+        plan_request(lead + shift, request_ns, sample_cycle);
+        while (cycle < sample_cycle - lead - shift - 1)
+            @(negedge clk);
+        start_points(MODE_LIST, 0);
+        start_flashes(MODE_LIST, 0);
+        #(request_ns - 1.0 - $realtime);
+        reg_access(clear, ADDR_STATUS + 16'(v), draw_word(RNG_MAIN), rdata, done, overlapped);
+        if (!done)
+            fail("bench: a timed STATUS access was cut");
+        mask = ~(32'hFF << (8 * kind));
+        if (clear)
+            apply_write(ADDR_STATUS + 16'(v), 32'd0, done, overlapped);
+        else begin
+            at_access = int'(rdata[8*kind +: 8]);
+            if ((rdata & mask) !== 32'd0)
+                fail($sformatf("STATUS[%0d] read %08h in a stream of dropped words of one kind (%s)",
+                               v, rdata, drop_label(kind)));
+        end
+
+        wait_results(20000, "dropped words", 64);
+        reg_access(1'b0, ADDR_STATUS + 16'(v), 32'd0, rdata, done, overlapped);
+        after = int'(rdata[8*kind +: 8]);
+        if ((rdata & mask) !== 32'd0)
+            fail($sformatf("STATUS[%0d] read %08h after a stream of dropped words of one kind (%s)",
+                           v, rdata, drop_label(kind)));
+        write_register(ADDR_STATUS + 16'(v), draw_word(RNG_MAIN));
+        read_status_flag(v, 32'd0, 1'b0, "after a replay");
+    endtask
+
+    // Each kind of drop placed in the cycle after a clearing write's data
+    // word. A read at the same timing gives the drops that went ahead of the
+    // address word. A stream one cycle earlier moves the word that would
+    // follow the data word ahead of the address word, so the read rises by
+    // one exactly when that word is a drop. The shift before the rise is the
+    // one to clear at.
+    task automatic run_clearing_drops(input int tag_base);
+        int kinds [0:2];
+        int reads [0:11];
+        int v;
+        int kind;
+        int chosen;
+        int after;
+        int total;
+        int unused;
+        int expected;
+
+        kinds[0] = DROP_BEYOND;
+        kinds[1] = DROP_DOWN;
+        kinds[2] = DROP_FLASH;
+        ready_mode = READY_ALWAYS;
+        set_gaps(0, 1);
+        for (v = 0; v < VOLUMES; v++) begin
+            drop_tag[v] = tag_base;
+            write_register(ADDR_STATUS + 16'(v), draw_word(RNG_MAIN));
+            read_status_flag(v, 32'd0, 1'b0, "before the clearing drops");
+        end
+
+        for (int n = 0; n < 3; n++) begin
+            kind = kinds[n];
+            v = (n + seed) % VOLUMES;
+            replay_set = 1'b0;
+            chosen = -1;
+            for (int shift = 0; shift < 12 && chosen < 0; shift++) begin
+                drop_replay(v, kind, shift, 1'b0, reads[shift], after, total);
+                if (after != total)
+                    fail($sformatf("STATUS[%0d] counts %0d of %0d dropped words (%s) with no clear",
+                                   v, after, total, drop_label(kind)));
+                if (shift > 0 && reads[shift] != reads[shift - 1] && reads[shift] != reads[shift - 1] + 1)
+                    fail($sformatf("bench: replays of STATUS[%0d] reads differ by more than one (%0d at shift %0d, %0d at %0d)",
+                                   v, reads[shift - 1], shift - 1, reads[shift], shift));
+                if (shift > 0 && reads[shift] == reads[shift - 1] + 1)
+                    chosen = shift - 1;
+            end
+            if (chosen < 0)
+                fail($sformatf("bench: no stream shift puts a %s after the data word of STATUS[%0d]",
+                               drop_label(kind), v));
+            if (kind != DROP_FLASH && chosen != 0)
+                fail($sformatf("bench: the word after the data word of STATUS[%0d] is not a %s although every point is dropped",
+                               v, drop_label(kind)));
+            if (reads[chosen] < 2 || total - reads[chosen] < 4)
+                fail($sformatf("bench: the STATUS[%0d] access meets the stream at drop %0d of %0d, not among the dropped words",
+                               v, reads[chosen], total));
+
+            drop_replay(v, kind, chosen, 1'b1, unused, after, total);
+            expected = total - reads[chosen];
+            $display("clearing drops: volume %0d, %s: %0d of %0d drops ahead of the address word at shift %0d, %0d counted after the clearing write, %0d expected",
+                     v, drop_label(kind), reads[chosen], total, chosen, after, expected);
+            if (after != expected)
+                fail($sformatf("STATUS[%0d]: a %s in the cycle after the clearing write's data word is not counted as the first of the new period: %0d after the write, expected %0d (%0d of %0d dropped ahead of its address word)",
+                               v, drop_label(kind), after, expected, reads[chosen], total));
+        end
+    endtask
+
     // ========================================================================
     // Main
     // ========================================================================
diff --git a/tests/cases/traffic/regs.hex b/tests/cases/traffic/regs.hex
index 0fe1d47..2808f7e 100644
--- a/tests/cases/traffic/regs.hex
+++ b/tests/cases/traffic/regs.hex
@@ -517,7 +517,7 @@
 12fd564676156
 12fd66c696562
 12fd76869635e
-000004e464d01
+000004e464d02
 0000100000c35
 0001200000006
 0002100000000
diff --git a/tests/test_model.py b/tests/test_model.py
index 14dee62..05c3308 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -376,6 +376,54 @@ def test_flash_drops_and_count_saturation():
     assert model.read(nm.ADDR_STATUS + 3) == 1 << 8 | 255
 
 
+def test_drop_after_clearing_write_counts_one():
+    model = loaded_model()
+    for _ in range(259):
+        model.push_point(nm.point_word(0, 0, 10, 0, 0, 100))
+    send_flashes(model, 0, [(0, [1] * 16)] * 9)
+    assert model.read(nm.ADDR_STATUS) == 1 << 8 | 3
+
+    model.write(nm.ADDR_STATUS, 0)
+    model.push_point(nm.point_word(0, 0, 10, 0, 0, 100))
+    assert model.read(nm.ADDR_STATUS) == 1
+
+    model.write(nm.ADDR_STATUS, 0)
+    model.push_point(nm.point_marker(0))
+    model.push_point(nm.point_word(0, 5, 10, 0, 0, 100))
+    model.push_point(nm.point_word(0, 4, 10, 0, 0, 100))
+    assert model.read(nm.ADDR_STATUS) == 1 << 16
+
+    model.write(nm.ADDR_STATUS, 0)
+    send_flashes(model, 0, [(0, [1] * 16)] * 9)
+    assert model.read(nm.ADDR_STATUS) == 1 << 8
+
+
+def test_status_table_flag():
+    model = loaded_model()
+    table = nm.ADDR_VIS + nm.VIS_STRIDE * 2 + 0x123
+    model.write(table, 0x01020304)
+    model.read(table)
+    assert all(model.read(nm.ADDR_STATUS + v) == 0 for v in range(4))
+
+    model.write(table, 0x05060708, sweeping=True)
+    assert model.read(nm.ADDR_STATUS + 2) == 1 << 31
+    assert model.read(table) == 0x05060708
+    assert [model.read(nm.ADDR_STATUS + v) for v in (0, 1, 3)] == [0, 0, 0]
+
+    model.write(nm.ADDR_LIGHT_YIELD + 2, 7, sweeping=True)
+    model.write(table, 0x090A0B0C)
+    send_flashes(model, 2, [(0, [1] * 16)] * 9)
+    assert model.read(nm.ADDR_STATUS + 2) == 1 << 31 | 1 << 8
+
+    model.write(nm.ADDR_STATUS + 2, 0)
+    assert model.read(nm.ADDR_STATUS + 2) == 0
+
+    model.write(table, 0x0D0E0F10, sweeping=True)
+    model.reset()
+    assert model.read(nm.ADDR_STATUS + 2) == 0
+    assert model.read(table) == 0x0D0E0F10
+
+
 def test_marker_counts_and_tag_wrap():
     model = loaded_model()
     for _ in range(34):
@@ -404,7 +452,7 @@ def test_empty_events_give_a_marker():
 
 def test_registers():
     model = nm.NishioModel()
-    assert model.read(nm.ADDR_ID) == 0x4E464D01
+    assert model.read(nm.ADDR_ID) == 0x4E464D02
     model.write(nm.ADDR_DRIFT_SCALE, 0x12345678)
     model.write(nm.ADDR_DRIFT_BASE, 0xFFFFFC18)
     model.write(nm.ADDR_LIGHT_YIELD + 2, 0x1FF)
