--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -711,7 +711,7 @@
 
 def test_register_masks():
     registers = model.Registers()
-    assert registers.read(model.ADDR_ID) == 0x544C0108
+    assert registers.read(model.ADDR_ID) == 0x544C0208
     assert registers.read(model.ADDR_TXID_THRESHOLD) == 12
     registers.write(model.ADDR_CONTROL, 0xFFFFFFFF)
     registers.write(model.ADDR_TXID_THRESHOLD, 0xFFFFFFFF)
--- a/tests/unit/control_tb.sv
+++ b/tests/unit/control_tb.sv
@@ -19,21 +19,24 @@
     // Reset levels built as in the top
     wire  dsp_port_rst_n;
     wire  cfg_port_rst_n;
+    wire  cfg_port_reset_next_n;
     logic dsp_core_stage;
     logic cfg_core_stage;
 
     reset_sync dsp_reset_sync (
-        .clk         (clk_dsp),
-        .reset_in_n  (rst_dsp_n),
-        .scan_mode   (1'b0),
-        .reset_out_n (dsp_port_rst_n)
+        .clk          (clk_dsp),
+        .reset_in_n   (rst_dsp_n),
+        .scan_mode    (1'b0),
+        .reset_out_n  (dsp_port_rst_n),
+        .reset_next_n ()
     );
 
     reset_sync cfg_reset_sync (
-        .clk         (clk_cfg),
-        .reset_in_n  (rst_cfg_n),
-        .scan_mode   (1'b0),
-        .reset_out_n (cfg_port_rst_n)
+        .clk          (clk_cfg),
+        .reset_in_n   (rst_cfg_n),
+        .scan_mode    (1'b0),
+        .reset_out_n  (cfg_port_rst_n),
+        .reset_next_n (cfg_port_reset_next_n)
     );
 
     always @(posedge clk_dsp or negedge dsp_port_rst_n) begin
@@ -65,6 +68,7 @@
     cfg_port port (
         .clk               (clk_cfg),
         .port_rst_n        (cfg_port_rst_n),
+        .port_reset_next_n (cfg_port_reset_next_n),
         .rst_n             (cfg_core_stage),
         .scan_en           (1'b0),
         .cfg_req           (cfg_req),
@@ -266,14 +270,14 @@
     // Check bookkeeping
     typedef enum int {
         CHECK_READ_VALUE, CHECK_SERVED_ONCE, CHECK_STABLE_DATA, CHECK_HANDSHAKE,
-        CHECK_DSP_RESET, CHECK_CFG_RESET, CHECK_FIRST_CYCLE,
+        CHECK_DSP_RESET, CHECK_CFG_RESET, CHECK_FIRST_CYCLE, CHECK_RDATA_HOLD, CHECK_ACK_PULSE,
         CHECK_DROP, CHECK_OVERRUN, CHECK_COUNT_LIMITS, CHECK_SCHEDULE, CHECK_COUNT
     } check_t;
 
     int check_errors [CHECK_COUNT];
     int check_runs [CHECK_COUNT];
     string check_names [CHECK_COUNT] = '{"read_value", "served_once", "stable_data", "handshake",
-                                         "dsp_reset", "cfg_reset", "first_cycle",
+                                         "dsp_reset", "cfg_reset", "first_cycle", "rdata_hold", "ack_pulse",
                                          "drop", "overrun", "count_limits", "schedule"};
 
     task automatic fail(check_t check, string message);
@@ -311,7 +315,7 @@
         case (address[15:8])
             8'h00: begin
                 case (word)
-                    6'h00: return {16'h544C, 8'd1, 8'(PEAK_DEPTH)};
+                    6'h00: return {16'h544C, 8'd2, 8'(PEAK_DEPTH)};
                     6'h01: return model_control;
                     6'h02: return {25'd0, frame_pattern, frame_fft, frame_valid, busy};
                     6'h03: return model_level;
@@ -419,6 +423,32 @@
         previous_rst_cfg_n = rst_cfg_n && cfg_core_stage;
     end
 
+    // Read data and acknowledge as the processor samples them at each rising clk_cfg edge
+    int          cfg_edges = 0;
+    int          ack_rise_edge = -1;
+    logic [31:0] rdata_at_edge;
+
+    always @(posedge clk_cfg) begin
+        cfg_edges++;
+        if (cfg_edges > 1) begin
+            check_runs[CHECK_RDATA_HOLD]++;
+            if (cfg_rdata !== rdata_at_edge && cfg_ack !== 1'b1) begin
+                fail(CHECK_RDATA_HOLD, $sformatf("cfg_rdata changed from %h to %h with cfg_ack low",
+                                                 rdata_at_edge, cfg_rdata));
+            end
+        end
+        rdata_at_edge = cfg_rdata;
+    end
+
+    // The edge count moves before any register output at the same edge, so a pulse that starts and
+    // ends in one time step gives equal counts
+    always @(posedge cfg_ack) ack_rise_edge = cfg_edges;
+
+    always @(negedge cfg_ack) begin
+        check_runs[CHECK_ACK_PULSE]++;
+        if (ack_rise_edge == cfg_edges) fail(CHECK_ACK_PULSE, "cfg_ack rose and fell with no clk_cfg edge between");
+    end
+
     // Processor: one four-phase access, abandoned when its own reset comes
     int      access_timeout = 400;
     int      ack_hold_cycles = 0;
@@ -511,10 +541,10 @@
     task automatic test_registers();
         logic [31:0] value;
         cfg_read(16'h0000, value);
-        expect_equal(CHECK_READ_VALUE, value, 32'h544C_010C, "ID");
+        expect_equal(CHECK_READ_VALUE, value, 32'h544C_020C, "ID");
         cfg_write(16'h0000, 32'hFFFF_FFFF);
         cfg_read(16'h0000, value);
-        expect_equal(CHECK_READ_VALUE, value, 32'h544C_010C, "ID after a write");
+        expect_equal(CHECK_READ_VALUE, value, 32'h544C_020C, "ID after a write");
         cfg_write(16'h0004, 32'hFFFF_FFFF);
         cfg_read(16'h0004, value);
         expect_equal(CHECK_READ_VALUE, value, 32'h0000_0077, "CONTROL");
@@ -676,6 +706,47 @@
         cfg_idle(16);
     endtask
 
+    // Reads met by a clk_cfg reset at every cycle from the request's rise to past the acknowledge. The
+    // previous read leaves the ID in cfg_rdata, so a completion at the edge at which the port reset
+    // asserts would show as new read data without an acknowledge.
+    int   cfg_read_reset_cases [3] = '{0, 0, 0};
+    logic cfg_read_reset_sweep = 1'b0;
+
+    always @(posedge clk_cfg) begin
+        if (cfg_read_reset_sweep && !cfg_port_reset_next_n && cfg_port_rst_n && port.request_level
+            && port.acknowledge_sync) begin
+            cfg_read_reset_cases[2]++;
+        end
+    end
+
+    task automatic test_cfg_reset_read(int phase, int offset_cfg);
+        logic [31:0] rdata;
+        logic completed;
+        logic [31:0] value;
+        cfg_write(16'h000C, 32'h3636_D66F, CHECK_CFG_RESET);
+        cfg_read(16'h0000, value, CHECK_CFG_RESET);
+
+        // Five successive start edges give the read five different phases against clk_dsp
+        while (cfg_edges % 5 != phase) cfg_idle(1);
+        cfg_read_reset_sweep = 1'b1;
+        fork
+            cfg_access(1'b0, 16'h000C, 32'd0, CHECK_CFG_RESET, rdata, completed);
+            begin
+                cfg_idle(offset_cfg);
+                rst_cfg_n = 1'b0;
+                cfg_idle(4);
+                rst_cfg_n = 1'b1;
+            end
+        join
+        cfg_read_reset_sweep = 1'b0;
+        cfg_read_reset_cases[int'(completed)]++;
+
+        wait (cfg_core_stage);
+        cfg_idle(2);
+        cfg_read(16'h000C, value, CHECK_CFG_RESET);
+        expect_equal(CHECK_CFG_RESET, value, 32'h3636_D66F, "read repeated after a clk_cfg reset");
+    endtask
+
     // An access in the first cycle after a reset ends
     task automatic test_first_cycle_cfg(logic write);
         logic [31:0] rdata;
@@ -819,13 +890,20 @@
 
     // Computing ends with TxID group 2, in the cycle that starts the group 2 stream
     always @(posedge clk_dsp) begin
+        if (!dsp_core_stage) begin
+            expected_drops = 0;
+            expected_overruns = 0;
+            expected_runs = 0;
+            computing = 1'b0;
+            streaming = 1'b0;
+        end
         if (stream_start_g2) begin
             computing = 1'b0;
             streaming = 1'b1;
         end
         if (trigger && dsp_core_stage) begin
-            if (computing) expected_drops = expected_drops < 65535 ? expected_drops + 1 : 65535;
-            else if (streaming || stream_holding) expected_overruns = expected_overruns < 65535 ? expected_overruns + 1 : 65535;
+            if (computing) expected_drops = (expected_drops + 1) % 65536;
+            else if (streaming || stream_holding) expected_overruns = (expected_overruns + 1) % 65536;
             else begin
                 expected_runs++;
                 computing = 1'b1;
@@ -846,8 +924,13 @@
         if (dsp_core_stage) begin
             if (last_drop_clear && drop_count != 0) fail(CHECK_COUNT_LIMITS, "DROP_COUNT not cleared by its write");
             if (last_overrun_clear && overrun_count != 0) fail(CHECK_COUNT_LIMITS, "OVERRUN_COUNT not cleared by its write");
-            if (!last_drop_clear && drop_count < last_drop_count) fail(CHECK_COUNT_LIMITS, "DROP_COUNT wrapped");
-            if (!last_overrun_clear && overrun_count < last_overrun_count) fail(CHECK_COUNT_LIMITS, "OVERRUN_COUNT wrapped");
+            if (!last_drop_clear && drop_count != last_drop_count && drop_count != 16'(last_drop_count + 16'd1)) begin
+                fail(CHECK_COUNT_LIMITS, "DROP_COUNT stepped by other than one");
+            end
+            if (!last_overrun_clear && overrun_count != last_overrun_count
+                && overrun_count != 16'(last_overrun_count + 16'd1)) begin
+                fail(CHECK_COUNT_LIMITS, "OVERRUN_COUNT stepped by other than one");
+            end
         end
         last_drop_count <= drop_count;
         last_overrun_count <= overrun_count;
@@ -867,6 +950,36 @@
         trigger = 1'b0;
     endtask
 
+    task automatic hold_trigger(int cycles);
+        @(posedge clk_dsp);
+        #1;
+        trigger = 1'b1;
+        dsp_idle(cycles);
+        trigger = 1'b0;
+    endtask
+
+    // Counts are read with the trigger idle, so that the value does not depend on the service cycle
+    task automatic expect_count(logic [15:0] address, int expected, string what);
+        logic [31:0] value;
+        cfg_read(address, value, CHECK_COUNT_LIMITS);
+        expect_equal(CHECK_COUNT_LIMITS, value, 32'(expected), what);
+    endtask
+
+    // Clearing write served in the cycle of a trigger
+    task automatic clear_against_trigger(logic [15:0] address);
+        fork
+            cfg_write(address, 32'd0, CHECK_COUNT_LIMITS);
+            begin
+                wait (address == 16'h0018 ? drop_clear : overrun_clear);
+                #1;
+                trigger = 1'b1;
+                @(posedge clk_dsp);
+                #1;
+                trigger = 1'b0;
+            end
+        join
+    endtask
+
     task automatic wait_idle();
         int cycles;
         cycles = 0;
@@ -937,19 +1050,52 @@
         cfg_write(16'h001C, 32'd1, CHECK_OVERRUN);
         check_counts("after clearing");
 
-        // Saturation, with a trigger in every cycle of a long run, and clear against count
+        // DROP_COUNT through 65,535 and the wrap, with a trigger in every cycle of a long interpolation
         interp_cycles = 70000;
         pulse_trigger(13);
-        dsp_idle(2);
-        trigger = 1'b1;
-        dsp_idle(66000);
-        cfg_read(16'h0018, value, CHECK_COUNT_LIMITS);
-        expect_equal(CHECK_COUNT_LIMITS, value, 32'h0000_FFFF, "saturated DROP_COUNT");
-        cfg_write(16'h0018, 32'd0, CHECK_COUNT_LIMITS);
-        trigger = 1'b0;
+        hold_trigger(65534);
+        expect_count(16'h0018, 65534, "DROP_COUNT after 65,534 drops");
+        expect_count(16'h001C, 0, "OVERRUN_COUNT beside 65,534 drops");
+        pulse_trigger(13);
+        expect_count(16'h0018, 65535, "DROP_COUNT after 65,535 drops");
+        pulse_trigger(13);
+        expect_count(16'h0018, 0, "DROP_COUNT after 65,536 drops");
+        pulse_trigger(13);
+        expect_count(16'h0018, 1, "DROP_COUNT after 65,537 drops");
+
+        // Drop clear against a drop at 1, where a count that won would give 2
+        clear_against_trigger(16'h0018);
+        expect_count(16'h0018, 0, "DROP_COUNT cleared in the cycle of a drop");
+        pulse_trigger(13);
+        expect_count(16'h0018, 1, "DROP_COUNT after its clear");
+        expect_count(16'h001C, 0, "OVERRUN_COUNT after the drops");
         interp_cycles = 40;
         wait_idle();
-        check_counts("after saturation");
+        check_counts("after the drop wrap");
+
+        // OVERRUN_COUNT the same way, with a trigger in every cycle of a stalled stream
+        stream_cycles = 70000;
+        pulse_trigger(14);
+        wait (stream_left == stream_cycles - 10);
+        hold_trigger(65534);
+        expect_count(16'h001C, 65534, "OVERRUN_COUNT after 65,534 overruns");
+        expect_count(16'h0018, 1, "DROP_COUNT beside 65,534 overruns");
+        pulse_trigger(14);
+        expect_count(16'h001C, 65535, "OVERRUN_COUNT after 65,535 overruns");
+        pulse_trigger(14);
+        expect_count(16'h001C, 0, "OVERRUN_COUNT after 65,536 overruns");
+        pulse_trigger(14);
+        expect_count(16'h001C, 1, "OVERRUN_COUNT after 65,537 overruns");
+
+        // Overrun clear against an overrun at 1
+        clear_against_trigger(16'h001C);
+        expect_count(16'h001C, 0, "OVERRUN_COUNT cleared in the cycle of an overrun");
+        pulse_trigger(14);
+        expect_count(16'h001C, 1, "OVERRUN_COUNT after its clear");
+        expect_count(16'h0018, 1, "DROP_COUNT after the overruns");
+        wait_idle();
+        stream_cycles = 25;
+        check_counts("after the overrun wrap");
 
         // Overruns in every cycle of a stalled stream, and clear against count
         stream_cycles = 400;
@@ -964,6 +1110,39 @@
         wait_idle();
         stream_cycles = 25;
         check_counts("after overruns");
+
+        // clk_dsp reset in mid-count, with drops still coming, clears all three counts
+        cfg_write(16'h0018, 32'd0, CHECK_DSP_RESET);
+        interp_cycles = 20000;
+        pulse_trigger(17);
+        hold_trigger(12345);
+        expect_count(16'h0018, 12345, "DROP_COUNT before the clk_dsp reset");
+        cfg_read(16'h001C, value, CHECK_DSP_RESET);
+        expect_equal(CHECK_DSP_RESET, 32'(value != 0), 32'd1, "OVERRUN_COUNT not zero before the clk_dsp reset");
+        cfg_read(16'h0014, value, CHECK_DSP_RESET);
+        expect_equal(CHECK_DSP_RESET, 32'(value != 0), 32'd1, "RUN_COUNT not zero before the clk_dsp reset");
+        trigger = 1'b1;
+        dsp_idle(100);
+        rst_dsp_n = 1'b0;
+        dsp_idle(4);
+        trigger = 1'b0;
+        rst_dsp_n = 1'b1;
+        wait (dsp_core_stage);
+        dsp_idle(2);
+        cfg_read(16'h0018, value, CHECK_DSP_RESET);
+        expect_equal(CHECK_DSP_RESET, value, 32'd0, "DROP_COUNT after a clk_dsp reset in mid-count");
+        cfg_read(16'h001C, value, CHECK_DSP_RESET);
+        expect_equal(CHECK_DSP_RESET, value, 32'd0, "OVERRUN_COUNT after a clk_dsp reset in mid-count");
+        cfg_read(16'h0014, value, CHECK_DSP_RESET);
+        expect_equal(CHECK_DSP_RESET, value, 32'd0, "RUN_COUNT after a clk_dsp reset in mid-count");
+
+        // Counting resumes from zero
+        interp_cycles = 40;
+        pulse_trigger(19);
+        hold_trigger(3);
+        wait_idle();
+        expect_count(16'h0018, 3, "DROP_COUNT after the reset and three drops");
+        check_counts("after a clk_dsp reset in mid-count");
     endtask
 
     // Sequence
@@ -987,6 +1166,12 @@
             test_cfg_reset(1'b1, offset);
         end
 
+        for (int phase = 0; phase < 5; phase++) begin
+            for (int offset = 0; offset < 11; offset++) begin
+                test_cfg_reset_read(phase, offset);
+            end
+        end
+
         for (int offset = 0; offset < 14; offset++) begin
             test_list_reset(offset, 1'b0);
             test_list_reset(offset % 8, 1'b1);
@@ -1017,6 +1202,11 @@
                  cfg_reset_cases[0], cfg_reset_cases[1], cfg_reset_cases[2]);
         if (dsp_reset_cases[0] == 0 || dsp_reset_cases[1] == 0) fail(CHECK_DSP_RESET, "an outcome never reached");
         if (cfg_reset_cases[0] == 0 || cfg_reset_cases[1] == 0 || cfg_reset_cases[2] == 0) fail(CHECK_CFG_RESET, "an outcome never reached");
+        $display("reads met by a clk_cfg reset: %0d abandoned, %0d completed, %0d at the edge of the port reset",
+                 cfg_read_reset_cases[0], cfg_read_reset_cases[1], cfg_read_reset_cases[2]);
+        if (cfg_read_reset_cases[0] == 0 || cfg_read_reset_cases[1] == 0 || cfg_read_reset_cases[2] == 0) begin
+            fail(CHECK_CFG_RESET, "a read outcome around the clk_cfg reset never reached");
+        end
         foreach (check_names[i]) begin
             if (check_runs[i] == 0) fail(check_t'(i), "never exercised");
             $display("CHECK %-12s %0d runs, %0d errors", check_names[i], check_runs[i], check_errors[i]);
--- a/tests/unit/front.mk
+++ b/tests/unit/front.mk
@@ -2,7 +2,7 @@
 
 FRONT_BUILD := build/unit_front
 FRONT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-FRONT_RTL := rtl/pilot_combiner.v rtl/pilot_store.v rtl/interpolator.v rtl/catmull_rom_filter.v \
+FRONT_RTL := rtl/reset_sync.v rtl/pilot_combiner.v rtl/pilot_store.v rtl/interpolator.v rtl/catmull_rom_filter.v \
              rtl/sram_sp_512x64.v
 FRONT_MODELS := $(FRONT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(FRONT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 
--- a/tests/unit/front_tb.sv
+++ b/tests/unit/front_tb.sv
@@ -10,11 +10,30 @@
     localparam PRELOAD_SYMBOL = 12'd4092;
 
     reg clk = 1'b0;
-    reg rst_n = 1'b0;
-    reg port_rst_n = 1'b0;
+    reg rst_dsp_n = 1'b0;
 
     always #4.1665 clk = ~clk;
 
+    // Resets built as in the top
+    wire port_rst_n;
+    wire port_reset_next_n;
+    reg  rst_n = 1'b0;
+
+    reset_sync dsp_reset_sync (
+        .clk          (clk),
+        .reset_in_n   (rst_dsp_n),
+        .scan_mode    (1'b0),
+        .reset_out_n  (port_rst_n),
+        .reset_next_n (port_reset_next_n)
+    );
+
+    always @(posedge clk or negedge port_rst_n) begin
+        if (!port_rst_n)
+            rst_n <= 1'b0;
+        else
+            rst_n <= 1'b1;
+    end
+
     // Demodulator side
     reg        dm_valid = 1'b0;
     wire       dm_ready;
@@ -46,6 +65,11 @@
     wire [31:0] store_write_data;
     wire        store_write_landed;
 
+    // Store side, held off by the reset sweep
+    reg  store_stall = 1'b0;
+    wire write_valid_at_store = store_write_valid && !store_stall;
+    wire write_ready_at_combiner = store_write_ready && !store_stall;
+
     wire         read_request;
     wire [8:0]   read_word;
     wire [255:0] read_data;
@@ -72,6 +96,7 @@
         .clk                (clk),
         .rst_n              (rst_n),
         .port_rst_n         (port_rst_n),
+        .port_reset_next_n  (port_reset_next_n),
         .dm_valid           (dm_valid),
         .dm_ready           (dm_ready),
         .dm_re              (dm_re),
@@ -92,7 +117,7 @@
         .trigger_pattern    (trigger_pattern),
         .trigger_symbol     (trigger_symbol),
         .store_write_valid  (store_write_valid),
-        .store_write_ready  (store_write_ready),
+        .store_write_ready  (write_ready_at_combiner),
         .store_write_enable (store_write_enable),
         .store_write_mark   (store_write_mark),
         .store_write_index  (store_write_index),
@@ -104,7 +129,7 @@
     pilot_store store (
         .clk               (clk),
         .rst_n             (rst_n),
-        .write_valid       (store_write_valid),
+        .write_valid       (write_valid_at_store),
         .write_ready       (store_write_ready),
         .write_enable      (store_write_enable),
         .write_mark        (store_write_mark),
@@ -165,9 +190,8 @@
 
     initial begin
         repeat (4) @(negedge clk);
-        port_rst_n = 1'b1;
-        @(negedge clk);
-        rst_n = 1'b1;
+        rst_dsp_n = 1'b1;
+        wait (rst_n);
         repeat (3) @(negedge clk);
         for (line = 1; line <= carrier_total; line = line + 1) begin
             for (gap = 0; gap < stimulus[line][63:56]; gap = gap + 1) begin
@@ -409,12 +433,13 @@
         end
     end
 
-    // End of test and watchdog
+    // End of the runs and watchdog
+    reg vectors_done = 1'b0;
 
     always @(posedge clk) begin
         cycle <= cycle + 1;
-        if (rst_n && line > carrier_total && !interp_busy && !odd_pending_before && !trigger && trigger_delay == 2'd0 && !done &&
-            cycle > 100) begin
+        if (!vectors_done && rst_n && line > carrier_total && !interp_busy && !odd_pending_before && !trigger &&
+            trigger_delay == 2'd0 && !done && cycle > 100) begin
             if (run_count != run_total) begin
                 $display("BENCH FAIL %0d runs, expected %0d", run_count, run_total);
                 errors = errors + 1;
@@ -442,11 +467,7 @@
                 $display("BENCH FAIL the lane O interlock was not exercised");
                 errors = errors + 1;
             end
-            if (errors == 0)
-                $display("BENCH PASS");
-            else
-                $display("BENCH FAIL %0d errors", errors);
-            $finish;
+            vectors_done <= 1'b1;
         end
         if (cycle > 400000) begin
             $display("BENCH FAIL watchdog after %0d cycles", cycle);
@@ -454,4 +475,99 @@
         end
     end
 
+    // dm_ready as the demodulator sees it. The edge count moves before any register output at the same
+    // edge, so a pulse that starts and ends in one time step gives equal counts.
+    integer clock_edges = 0;
+    integer ready_rise_edge = -1;
+
+    always @(posedge clk)
+        clock_edges = clock_edges + 1;
+
+    always @(posedge dm_ready)
+        ready_rise_edge = clock_edges;
+
+    always @(negedge dm_ready) begin
+        if (ready_rise_edge == clock_edges) begin
+            $display("BENCH FAIL dm_ready rose and fell with no clk_dsp edge between, at %0t ps", $realtime);
+            errors = errors + 1;
+        end
+    end
+
+    // Reset sweep
+    // A frame arrives at one carrier per cycle while the store side refuses writes twice, for 20 and then
+    // 8 cycles. Each time the buffer fills behind a pilot and dm_ready falls, then it drains. In each pass
+    // the reset pin falls one cycle later in that episode. Every pass starts from a full reset, so the
+    // passes differ only in the reset.
+    localparam SWEEP_STEPS = 48;
+
+    reg     sweeping = 1'b0;
+    integer sweep_offset;
+    integer sweep_step;
+    integer carriers_taken;
+    integer ready_reset_edges = 0;
+
+    // Edges at which the port reset asserts while ready is low and the buffer has room
+    always @(posedge clk) begin
+        if (sweeping && port_rst_n && !port_reset_next_n && !dm_ready && combiner.buffer_claim <= 4'd4)
+            ready_reset_edges = ready_reset_edges + 1;
+    end
+
+    initial begin
+        wait (vectors_done);
+        @(negedge clk);
+        control_enable = 1'b0;
+        control_fft = 2'd0;
+        control_pattern = 3'd0;
+        dm_pn = 1'b0;
+        dm_symbol_last = 1'b0;
+        for (sweep_offset = 0; sweep_offset < SWEEP_STEPS - 4; sweep_offset = sweep_offset + 1) begin
+            dm_valid = 1'b0;
+            rst_dsp_n = 1'b0;
+            repeat (4) @(negedge clk);
+            rst_dsp_n = 1'b1;
+            wait (rst_n);
+            repeat (2) @(negedge clk);
+
+            sweeping = 1'b1;
+            carriers_taken = 0;
+            for (sweep_step = 0; sweep_step < SWEEP_STEPS; sweep_step = sweep_step + 1) begin
+                if (sweep_step == sweep_offset)
+                    rst_dsp_n = 1'b0;
+                if (sweep_step == sweep_offset + 4)
+                    rst_dsp_n = 1'b1;
+                store_stall = (sweep_step >= 4 && sweep_step < 24) || (sweep_step >= 32 && sweep_step < 40);
+                dm_valid = 1'b1;
+                dm_frame_first = carriers_taken == 0;
+                dm_symbol_first = carriers_taken == 0;
+                dm_carrier = carriers_taken[12:0];
+                dm_re = carriers_taken[11:0];
+                dm_im = ~carriers_taken[11:0];
+                if (dm_ready)
+                    carriers_taken = carriers_taken + 1;
+                @(negedge clk);
+            end
+            dm_valid = 1'b0;
+            store_stall = 1'b0;
+            sweeping = 1'b0;
+
+            repeat (10) @(negedge clk);
+            if (!dm_ready) begin
+                $display("BENCH FAIL dm_ready low after a reset at step %0d of the sweep", sweep_offset);
+                errors = errors + 1;
+            end
+        end
+
+        $display("reset sweep: %0d passes, %0d with the port reset asserting where dm_ready would rise",
+                 SWEEP_STEPS - 4, ready_reset_edges);
+        if (ready_reset_edges == 0) begin
+            $display("BENCH FAIL the reset sweep never met a rise of dm_ready");
+            errors = errors + 1;
+        end
+        if (errors == 0)
+            $display("BENCH PASS");
+        else
+            $display("BENCH FAIL %0d errors", errors);
+        $finish;
+    end
+
 endmodule
--- a/tests/unit/lists.mk
+++ b/tests/unit/lists.mk
@@ -2,7 +2,8 @@
 PYTHON ?= python3
 
 UNIT_LISTS_DIR := build/unit_lists
-UNIT_LISTS_RTL := rtl/peak_search.v rtl/peak_list.v rtl/txid_check.v rtl/result_stream.v rtl/clock_gate.v
+UNIT_LISTS_RTL := rtl/reset_sync.v rtl/peak_search.v rtl/peak_list.v rtl/txid_check.v rtl/result_stream.v \
+	rtl/clock_gate.v
 UNIT_LISTS_DEPTHS := 12 8 16
 
 .PHONY: unit-lists
--- a/tests/unit/lists_tb.sv
+++ b/tests/unit/lists_tb.sv
@@ -10,11 +10,31 @@
     localparam TXID_CYCLES = 618;
 
     reg clk = 1'b0;
-    reg rst_n = 1'b0;
-    reg port_rst_n = 1'b0;
+    reg rst_dsp_n = 1'b0;
 
     always #(PERIOD_NS / 2.0) clk = !clk;
 
+    // Resets built as in the top
+    wire port_rst_n;
+    wire port_reset_next_n;
+    reg  rst_n = 1'b0;
+
+    reset_sync dsp_reset_sync (
+        .clk          (clk),
+        .reset_in_n   (rst_dsp_n),
+        .scan_mode    (1'b0),
+        .reset_out_n  (port_rst_n),
+        .reset_next_n (port_reset_next_n)
+    );
+
+    always @(posedge clk or negedge port_rst_n) begin
+        if (!port_rst_n) begin
+            rst_n <= 1'b0;
+        end else begin
+            rst_n <= 1'b1;
+        end
+    end
+
     // Stimulus registers
     reg         peak_start = 1'b0;
     reg [31:0]  level_threshold = 32'd0;
@@ -139,6 +159,7 @@
         .clk               (clk),
         .rst_n             (rst_n),
         .port_rst_n        (port_rst_n),
+        .port_reset_next_n (port_reset_next_n),
         .start_g1          (start_g1),
         .start_g2          (start_g2),
         .run_number        (run_number),
@@ -412,6 +433,8 @@
             if (finished) begin
                 finished_seen++;
             end
+        end else begin
+            stalled <= 1'b0;
         end
     end
 
@@ -420,7 +443,8 @@
         expected_last.push_back(last);
     endtask
 
-    // Back-pressure patterns: always ready, half, one in ten, long bursts, closed until released
+    // Back-pressure patterns: always ready, half, one in ten, long bursts, closed until released, every
+    // other cycle, never
     reg ready_closed = 1'b0;
     int burst_left = 0;
 
@@ -437,7 +461,9 @@
                 end
                 burst_left--;
             end
-            default: res_ready = !ready_closed && $urandom_range(3) != 0;
+            4: res_ready = !ready_closed && $urandom_range(3) != 0;
+            5: res_ready = !res_ready;
+            default: res_ready = 1'b0;
         endcase
     end
 
@@ -595,8 +621,86 @@
         repeat (3) next_cycle;
     endtask
 
+    // res_valid as the processor sees it. The edge count moves before any register output at the same
+    // edge, so a pulse that starts and ends in one time step gives equal counts.
+    int clock_edges = 0;
+    int valid_rise_edge = -1;
+
+    always @(posedge clk) begin
+        clock_edges++;
+    end
+
+    always @(posedge res_valid) begin
+        valid_rise_edge = clock_edges;
+    end
+
+    always @(negedge res_valid) begin
+        if (valid_rise_edge == clock_edges) begin
+            $display("ERROR: res_valid rose and fell with no clk_dsp edge between, at %0t ps", $realtime);
+            errors = errors + 1;
+        end
+    end
+
+    // A run streamed after a full reset, which leaves every list entry empty, with the reset pin falling
+    // one cycle later in each pass, from two cycles before start_g1 to past the last word. One list read
+    // holds the source for a cycle, so res_valid also rises in mid-run when res_ready is high.
+    reg sweeping = 1'b0;
+    int valid_reset_edges = 0;
+
+    // Edges at which the port reset asserts while a word would be loaded into an empty output
+    always @(posedge clk) begin
+        if (sweeping && port_rst_n && !port_reset_next_n && !res_valid && (stream.skid_valid || stream.source_fire)) begin
+            valid_reset_edges++;
+        end
+    end
+
+    task automatic reset_sweep(input int mode, input int steps);
+        for (int offset = 0; offset < steps; offset++) begin
+            rst_dsp_n = 1'b0;
+            repeat (4) next_cycle;
+            rst_dsp_n = 1'b1;
+            wait (rst_n);
+            repeat (2) next_cycle;
+
+            ready_mode = mode;
+            expect_word(vector(2), 1'b0);
+            for (int i = 0; i < 2 * PEAK_DEPTH; i++) begin
+                expect_word({i < PEAK_DEPTH ? 4'h1 : 4'h2, 60'd0}, i == 2 * PEAK_DEPTH - 1);
+            end
+            sweeping = 1'b1;
+            for (int step = 0; step < steps + 10; step++) begin
+                if (step == offset) begin
+                    rst_dsp_n = 1'b0;
+                end
+                if (step == offset + 4) begin
+                    rst_dsp_n = 1'b1;
+                end
+                start_g1 = step == 2;
+                start_g2 = step == 3;
+                read_request = step == 9;
+                next_cycle;
+            end
+            start_g1 = 1'b0;
+            start_g2 = 1'b0;
+            read_request = 1'b0;
+            sweeping = 1'b0;
+
+            wait (rst_n);
+            repeat (3) next_cycle;
+            if (res_valid || holding) begin
+                $display("ERROR: stream still busy after a reset at step %0d of the sweep", offset);
+                errors = errors + 1;
+            end
+
+            // Words not taken before the port closed are withdrawn
+            expected_words.delete();
+            expected_last.delete();
+        end
+    endtask
+
     string vector_file;
     int    cases;
+    int    sweep_first_word;
 
     initial begin
         if (!$value$plusargs("vectors=%s", vector_file)) begin
@@ -613,9 +717,8 @@
         end
 
         repeat (3) next_cycle;
-        port_rst_n = 1'b1;
-        next_cycle;
-        rst_n = 1'b1;
+        rst_dsp_n = 1'b1;
+        wait (rst_n);
         repeat (2) next_cycle;
 
         for (int c = 0; c < cases; c++) begin
@@ -635,8 +738,23 @@
         $display("FIGURE txid_cycles %0d", txid_cycles_seen);
         $display("checked %0d cases, %0d words, %0d runs streamed, %0d confirmed entries, %0d list reads", cases,
                  words_seen, finished_seen, confirms_checked, reads_checked);
-        if (errors == 0 && words_seen == (cases + 2) * (1 + 2 * PEAK_DEPTH) && confirms_checked > 0
-            && reads_checked > 1000) begin
+        if (words_seen != (cases + 2) * (1 + 2 * PEAK_DEPTH) || confirms_checked == 0 || reads_checked <= 1000) begin
+            $display("ERROR: words, confirmed entries or list reads out of range");
+            errors = errors + 1;
+        end
+
+        sweep_first_word = words_seen;
+        reset_sweep(0, 2 * PEAK_DEPTH + 6);
+        reset_sweep(5, 4 * PEAK_DEPTH + 8);
+        reset_sweep(6, 2 * PEAK_DEPTH + 6);
+        $display("reset sweep: %0d words taken, %0d edges with the port reset where an empty output would load a word",
+                 words_seen - sweep_first_word, valid_reset_edges);
+        if (valid_reset_edges == 0) begin
+            $display("ERROR: the reset sweep never met a rise of res_valid");
+            errors = errors + 1;
+        end
+
+        if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
             $display("BENCH FAIL (%0d errors)", errors);
