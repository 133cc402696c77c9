--- a/rtl/burst_sequencer.sv
+++ b/rtl/burst_sequencer.sv
@@ -1,7 +1,8 @@
 // Burst sequencer of the core. It takes one burst descriptor at a time, latches the code and loop
 // settings from its configuration copy, and runs the search, the peak picker and tracking in turn
 // while it owns the ring read port. It sends the six header beats on the decoder link and watches
-// the write count, so that a burst whose oldest needed sample gets overwritten ends as overrun.
+// the write count, so that a burst whose oldest needed sample gets overwritten ends as overrun. Once
+// tracking has read the burst's last sample, the ring holds nothing that the burst needs, and the check stops.
 module burst_sequencer (
   input  logic        clk,
   input  logic        rst_n,
@@ -70,6 +71,7 @@
   input  logic [16:0] track_position,
   input  logic        track_busy,
   input  logic        track_waiting,
+  input  logic        track_reads_done,
   input  logic        track_done,
 
   // header port of the decoder link
@@ -213,13 +215,15 @@
       PEAK,
       SEED_SUM,
       SEED_WRAP: sample_check = 1'b1;
-      TRACK: sample_check = !track_finished && !(header_started && track_nsym == 5'd0);
+      // track_done covers the cycle between the end of reads_done and track_finished.
+      TRACK: sample_check = !track_finished && !track_done && !track_reads_done && !(header_started && track_nsym == 5'd0);
       default: sample_check = 1'b0;
     endcase
   end
 
-  // The distance is a 17-bit signed value, and only a non-negative one can reach the limit. The
-  // subtraction and the comparison take a cycle each, which the 64-sample guard easily covers.
+  // The oldest needed sample is always written, so the distance is taken unsigned: one of 65,536
+  // or more comes only from a wait of over 3.28 ms, and it is an overrun too. The subtraction and
+  // the comparison take a cycle each, which the 64-sample guard easily covers.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_distance <= '0;
@@ -228,7 +232,7 @@
     end else begin
       write_distance <= write_count - oldest_needed;
       distance_valid <= sample_check;
-      distance_over <= distance_valid && sample_check && !write_distance[16] && write_distance >= OVERRUN_LIMIT;
+      distance_over <= distance_valid && sample_check && write_distance >= OVERRUN_LIMIT;
     end
   end
 
--- a/rtl/tracking.sv
+++ b/rtl/tracking.sv
@@ -38,6 +38,7 @@
   output logic [16:0] position,
   output logic        busy,
   output logic        waiting,
+  output logic        reads_done,
   output logic        done
 );
 
@@ -192,6 +193,9 @@
                   && !product_valid && !rotated_valid && !sum_valid && !scaled_valid && !update_in_flight
                   && !header_pending && !sym_valid;
 
+  // The last step's sample has left the ring once its data stage is past, so the burst needs no more of it.
+  assign reads_done = active && steps_issued && !ring_rd_en && !read_valid && !capture_valid && !data_valid;
+
   // Issue and NCO
   step_flags_t issue_flags;
   logic [6:0]  issue_offset;
--- a/rtl/merak_demod.sv
+++ b/rtl/merak_demod.sv
@@ -584,6 +584,7 @@
   logic [16:0] track_position;
   logic        track_busy;
   logic        track_waiting;
+  logic        track_reads_done;
   logic        track_done;
   logic        hdr_valid;
   logic [15:0] hdr_data;
@@ -648,6 +649,7 @@
     .track_position      (track_position),
     .track_busy          (track_busy),
     .track_waiting       (track_waiting),
+    .track_reads_done    (track_reads_done),
     .track_done          (track_done),
     .hdr_valid           (hdr_valid),
     .hdr_data            (hdr_data),
@@ -760,6 +762,7 @@
     .position      (track_position),
     .busy          (track_busy),
     .waiting       (track_waiting),
+    .reads_done    (track_reads_done),
     .done          (track_done)
   );
 
