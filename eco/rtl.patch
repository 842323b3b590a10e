--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -42,7 +42,7 @@
     input  wire [31:0]                list_level
 );
 
-    localparam [7:0] VERSION = 8'd1;
+    localparam [7:0] VERSION = 8'd2;
     localparam [7:0] DEPTH = PEAK_DEPTH;
 
     wire        write = access && access_write;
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
