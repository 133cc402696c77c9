--- a/rtl/fe_ingest.sv
+++ b/rtl/fe_ingest.sv
@@ -107,10 +107,25 @@
   logic take;
   logic event_late;
   logic lost;
+  logic start_held;
 
   assign take = ~start_empty & ~descriptor_pending & ~start_pop;
   assign event_late = start_data[40];
-  assign lost = event_late | fe_stop_ack;
+  assign lost = event_late | fe_stop_ack | start_held;
+
+  // Release 3.2: a start event that waits in the start queue while a descriptor is pending and the descriptor queue
+  // is full is stamped late, so it leaves as lost. The mark is set in any cycle in which the start queue holds an
+  // event behind a full descriptor queue, and it stays set until the start queue reads empty, so every event that
+  // was queued during such a cycle is marked, and the next event after the queue has emptied is not. A reset of the
+  // network clock alone empties the start queue and so clears the mark too.
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_held <= 1'b0;
+    end else begin
+      start_held <= ~start_empty & (start_held | (descriptor_pending & desc_full));
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
