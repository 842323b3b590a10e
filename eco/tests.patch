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
@@ -311,7 +311,7 @@
         case (address[15:8])
             8'h00: begin
                 case (word)
-                    6'h00: return {16'h544C, 8'd1, 8'(PEAK_DEPTH)};
+                    6'h00: return {16'h544C, 8'd2, 8'(PEAK_DEPTH)};
                     6'h01: return model_control;
                     6'h02: return {25'd0, frame_pattern, frame_fft, frame_valid, busy};
                     6'h03: return model_level;
@@ -511,10 +511,10 @@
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
@@ -819,13 +819,20 @@
 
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
@@ -846,8 +853,13 @@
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
@@ -867,6 +879,36 @@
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
@@ -937,19 +979,52 @@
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
@@ -964,6 +1039,39 @@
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
