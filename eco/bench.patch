--- a/tb/tlde_tb.sv
+++ b/tb/tlde_tb.sv
@@ -7,7 +7,7 @@
     localparam int RUN_WORDS = 1 + 2 * PEAK_DEPTH;
     localparam int STIMULUS_WORDS = 1 << 20;
     localparam int EXPECTED_WORDS = 1 << 16;
-    localparam logic [31:0] ID_VALUE = {16'h544C, 8'h01, 8'(PEAK_DEPTH)};
+    localparam logic [31:0] ID_VALUE = {16'h544C, 8'h02, 8'(PEAK_DEPTH)};
     localparam logic [63:0] RUN_NUMBER_MASK = 64'h0FFF_F000_0000_0000;
     localparam logic [63:0] NO_WORD = '1;
     localparam int MAX_ERRORS = 20;
@@ -679,7 +679,8 @@
     task automatic load_case();
         string folder;
         int index;
-        folder = {"tests/cases/", case_name};
+        // Release 1.2 cases sit in the patched copy, and the bench still runs from the project root
+        folder = {"build/eco/src/tests/cases/", case_name};
         for (index = 0; index < STIMULUS_WORDS; index++) begin
             stimulus[index] = NO_WORD;
         end
