--- a/rtl/cfg_port.v
+++ b/rtl/cfg_port.v
@@ -6,6 +6,7 @@
 module cfg_port (
     input  wire        clk,
     input  wire        port_rst_n,
+    input  wire        port_reset_next_n,
     input  wire        rst_n,
     input  wire        scan_en,
 
@@ -61,8 +62,10 @@
 
     // A clk_dsp acknowledge left over from an access cut short by our own reset keeps
     // acknowledge_sync high, so waiting for it low also covers the first access after a reset.
+    // No access completes at the edge at which the port reset asserts, because cfg_rdata would change
+    // there while cfg_ack is cleared at once
     assign capture = request_pin && !request_level && !cfg_ack && !acknowledge_sync;
-    assign complete = request_level && acknowledge_sync;
+    assign complete = request_level && acknowledge_sync && port_reset_next_n;
 
     // Held fields
     clock_gate held_gate (
--- a/rtl/pilot_combiner.v
+++ b/rtl/pilot_combiner.v
@@ -9,6 +9,7 @@
     input  wire        clk,
     input  wire        rst_n,
     input  wire        port_rst_n,
+    input  wire        port_reset_next_n,
 
     input  wire        dm_valid,
     output reg         dm_ready,
@@ -108,11 +109,12 @@
     // (dm_ready high now) and the one that may land at the next edge if ready stays high.
     wire [3:0] buffer_claim = {1'b0, buffer_count_next} + {3'd0, dm_ready} + 4'd1;
 
+    // Ready falls at the edge at which the port reset asserts rather than rising there for an instant
     always @(posedge clk or negedge port_rst_n) begin
         if (!port_rst_n)
             dm_ready <= 1'b0;
         else
-            dm_ready <= (buffer_claim <= BUFFER_DEPTH);
+            dm_ready <= port_reset_next_n && (buffer_claim <= BUFFER_DEPTH);
     end
 
     // Head fields
--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -42,7 +42,7 @@
     input  wire [31:0]                list_level
 );
 
-    localparam [7:0] VERSION = 8'd1;
+    localparam [7:0] VERSION = 8'd2;
     localparam [7:0] DEPTH = PEAK_DEPTH;
 
     wire        write = access && access_write;
--- a/rtl/reset_sync.v
+++ b/rtl/reset_sync.v
@@ -3,7 +3,8 @@
     input  wire clk,
     input  wire reset_in_n,
     input  wire scan_mode,
-    output wire reset_out_n
+    output wire reset_out_n,
+    output wire reset_next_n
 );
 
     reg [2:0] stages;
@@ -15,4 +16,8 @@
 
     assign reset_out_n = scan_mode ? reset_in_n : stages[2];
 
+    // Low in the cycle before the outputs reset, so a port can keep its handshake registers from
+    // loading at the edge at which their reset asserts
+    assign reset_next_n = stages[1];
+
 endmodule
--- a/rtl/result_stream.v
+++ b/rtl/result_stream.v
@@ -10,6 +10,7 @@
     input  wire                     clk,
     input  wire                     rst_n,
     input  wire                     port_rst_n,
+    input  wire                     port_reset_next_n,
 
     input  wire                     start_g1,
     input  wire                     start_g2,
@@ -140,9 +141,12 @@
     reg [63:0] skid_data;
     reg        skid_last;
 
+    // Valid falls at the edge at which the port reset asserts rather than rising there for an instant
     always @(posedge clk or negedge port_rst_n) begin
         if (!port_rst_n) begin
             res_valid <= 1'b0;
+        end else if (!port_reset_next_n) begin
+            res_valid <= 1'b0;
         end else if (output_load) begin
             res_valid <= skid_valid || source_fire;
         end
--- a/rtl/run_engine.v
+++ b/rtl/run_engine.v
@@ -193,13 +193,13 @@
         end
     end
 
-    // Drop and overrun counts, a write clear wins over a count
+    // Drop and overrun counts, wrapping as the run count does, a write clear wins over a count
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             drop_count <= 16'd0;
         end else if (drop_clear) begin
             drop_count <= 16'd0;
-        end else if (drop && drop_count != 16'hFFFF) begin
+        end else if (drop) begin
             drop_count <= drop_count + 16'd1;
         end
     end
@@ -209,7 +209,7 @@
             overrun_count <= 16'd0;
         end else if (overrun_clear) begin
             overrun_count <= 16'd0;
-        end else if (overrun && overrun_count != 16'hFFFF) begin
+        end else if (overrun) begin
             overrun_count <= overrun_count + 16'd1;
         end
     end
--- a/rtl/tlde.v
+++ b/rtl/tlde.v
@@ -43,23 +43,27 @@
     // Resets
     wire dsp_port_rst_n;
     wire cfg_port_rst_n;
+    wire dsp_port_reset_next_n;
+    wire cfg_port_reset_next_n;
     reg  dsp_core_stage;
     reg  cfg_core_stage;
     wire dsp_rst_n;
     wire cfg_rst_n;
 
     reset_sync dsp_reset_sync (
-        .clk         (clk_dsp),
-        .reset_in_n  (rst_dsp_n),
-        .scan_mode   (scan_mode),
-        .reset_out_n (dsp_port_rst_n)
+        .clk          (clk_dsp),
+        .reset_in_n   (rst_dsp_n),
+        .scan_mode    (scan_mode),
+        .reset_out_n  (dsp_port_rst_n),
+        .reset_next_n (dsp_port_reset_next_n)
     );
 
     reset_sync cfg_reset_sync (
-        .clk         (clk_cfg),
-        .reset_in_n  (rst_cfg_n),
-        .scan_mode   (scan_mode),
-        .reset_out_n (cfg_port_rst_n)
+        .clk          (clk_cfg),
+        .reset_in_n   (rst_cfg_n),
+        .scan_mode    (scan_mode),
+        .reset_out_n  (cfg_port_rst_n),
+        .reset_next_n (cfg_port_reset_next_n)
     );
 
     // The core reset follows the port reset by one cycle, so each port closes first
@@ -94,6 +98,7 @@
     cfg_port port (
         .clk               (clk_cfg),
         .port_rst_n        (cfg_port_rst_n),
+        .port_reset_next_n (cfg_port_reset_next_n),
         .rst_n             (cfg_rst_n),
         .scan_en           (scan_en),
         .cfg_req           (cfg_req),
@@ -275,6 +280,7 @@
         .clk             (clk_dsp),
         .rst_n           (dsp_rst_n),
         .port_rst_n      (dsp_port_rst_n),
+        .port_reset_next_n (dsp_port_reset_next_n),
         .dm_valid        (dm_valid),
         .dm_ready        (dm_ready),
         .dm_re           (dm_re),
@@ -468,6 +474,7 @@
         .clk               (clk_dsp),
         .rst_n             (dsp_rst_n),
         .port_rst_n        (dsp_port_rst_n),
+        .port_reset_next_n (dsp_port_reset_next_n),
         .start_g1          (stream_start_g1),
         .start_g2          (stream_start_g2),
         .run_number        (run_number),
