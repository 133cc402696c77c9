--- a/rtl/search_engine.sv
+++ b/rtl/search_engine.sv
@@ -111,6 +111,8 @@
   logic               rotate_last;
   logic signed [8:0]  rotated_i [BINS];
   logic signed [8:0]  rotated_q [BINS];
+  logic               datapath_enable;
+  logic               datapath_clk;
 
   // Correlators
   logic [6:0]             chip_index;
@@ -373,6 +375,23 @@
     end
   end
 
+  // Datapath gate
+  // The rotation and accumulate stages sit behind one clock gate, open in every cycle in which
+  // either stage takes a sample: sector_valid loads the rotation registers, and rotate_valid adds
+  // them into the accumulators (and, with rotate_first, clears them at a pass's start) and then
+  // returns the rotation registers to zero. A shut cycle follows a cycle with sector_valid low,
+  // whose open edge left the rotation registers at zero, so the ungated registers would add zero
+  // and load zero in it: no energy depends on a shut cycle. After an abort the rotation registers
+  // may hold a sample; the next pass's rotate_first clears the accumulators before its first add.
+  assign datapath_enable = sector_valid | rotate_valid;
+
+  clock_gate u_datapath_gate (
+    .clk         (clk),
+    .enable      (datapath_enable),
+    .test_enable (test_enable),
+    .clk_gated   (datapath_clk)
+  );
+
   // Four-bin rotator
   // The rotated Q of sector t equals the rotated I of sector t + 4, so both come from one table.
   for (genvar k = 0; k < BINS; k++) begin : g_rotator
@@ -398,8 +417,8 @@
       end
     end
 
-    // A bubble rotates to zero, so the accumulators can add every cycle and need no enable.
-    always_ff @(posedge clk) begin
+    // A bubble rotates to zero, so the accumulators can add in every open cycle and need no enable.
+    always_ff @(posedge datapath_clk) begin
       if (sector_valid) begin
         rotated_i[k] <= sector_value[sector];
         rotated_q[k] <= sector_value[sector_quarter];
@@ -452,7 +471,7 @@
       assign term_i = chip_line[k][j] ? -18'(rotated_i[k]) : 18'(rotated_i[k]);
       assign term_q = chip_line[k][j] ? -18'(rotated_q[k]) : 18'(rotated_q[k]);
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge datapath_clk) begin
         accumulator_i[k][j] <= base_i + term_i;
         accumulator_q[k][j] <= base_q + term_q;
       end
