--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -1,4 +1,7 @@
-// Dual-clock queue with Gray pointers and show-ahead read
+// Dual-clock queue with Gray pointers and show-ahead read. A reset of one side clears both halves, and the
+// halves' flops take that reset at slightly different times while the logic on the other side keeps running. So
+// every output that the other side's logic samples (empty, full, free count, head word) comes from a flop: it
+// changes only on its own clock edge or on reset, never through a compare of half-cleared pointers.
 module async_fifo #(
   parameter int WIDTH      = 32,
   parameter int DEPTH_LOG2 = 2
@@ -8,6 +11,7 @@
   input  logic                  wr_en,
   input  logic [WIDTH-1:0]      wr_data,
   output logic                  wr_full,
+  output logic                  wr_empty,
   output logic [DEPTH_LOG2:0]   wr_free,
   output logic [DEPTH_LOG2:0]   wr_ptr_gray,
   input  logic                  rd_clk,
@@ -52,19 +56,24 @@
   );
 
   assign read_binary_seen = from_gray(read_gray_seen);
-  assign write_used = write_binary - read_binary_seen;
-  assign wr_full = write_used[DEPTH_LOG2];
-  assign wr_free = PW'(DEPTH) - write_used;
   assign push = wr_en & ~wr_full;
   assign write_binary_next = write_binary + PW'(push);
+  assign write_used = write_binary_next - read_binary_seen;
 
+  // A read seen here frees its entry one cycle later than a compare would show it.
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
       write_binary <= '0;
       wr_ptr_gray <= '0;
+      wr_full <= 1'b0;
+      wr_empty <= 1'b1;
+      wr_free <= PW'(DEPTH);
     end else begin
       write_binary <= write_binary_next;
       wr_ptr_gray <= to_gray(write_binary_next);
+      wr_full <= write_used[DEPTH_LOG2];
+      wr_empty <= write_used == '0;
+      wr_free <= PW'(DEPTH) - write_used;
     end
   end
 
@@ -88,18 +97,29 @@
     .q     (write_gray_seen)
   );
 
-  assign rd_empty = rd_ptr_gray == write_gray_seen;
+  logic empty_next;
+
   assign pop = rd_en & ~rd_empty;
   assign read_binary_next = read_binary + PW'(pop);
-  assign rd_data = storage[read_binary[DEPTH_LOG2-1:0]];
+  assign empty_next = to_gray(read_binary_next) == write_gray_seen;
 
+  // A write seen here shows one cycle later than a compare would show it.
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       read_binary <= '0;
       rd_ptr_gray <= '0;
+      rd_empty <= 1'b1;
     end else begin
       read_binary <= read_binary_next;
       rd_ptr_gray <= to_gray(read_binary_next);
+      rd_empty <= empty_next;
+    end
+  end
+
+  // Head word, loaded only once the synchronized write pointer has passed it
+  always_ff @(posedge rd_clk) begin
+    if (!empty_next) begin
+      rd_data <= storage[read_binary_next[DEPTH_LOG2-1:0]];
     end
   end
 
--- a/rtl/core_clock_control.sv
+++ b/rtl/core_clock_control.sv
@@ -57,13 +57,31 @@
     .q     (cfg_wr_seen)
   );
 
-  // Gate enable
+  // Pending entries
+  // Each compare is held in a flop on the queue half's own reset, because that reset clears the two pointers at
+  // slightly different times while the gate logic keeps running on the core reset.
   logic desc_pending;
   logic cfg_pending;
+
+  always_ff @(posedge clk or negedge desc_rst_n) begin
+    if (!desc_rst_n) begin
+      desc_pending <= 1'b0;
+    end else begin
+      desc_pending <= desc_wr_seen != desc_rd_ptr_gray;
+    end
+  end
+
+  always_ff @(posedge clk or negedge cfg_rst_n) begin
+    if (!cfg_rst_n) begin
+      cfg_pending <= 1'b0;
+    end else begin
+      cfg_pending <= cfg_wr_seen != cfg_rd_ptr_gray;
+    end
+  end
+
+  // Gate enable
   logic gate_next;
 
-  assign desc_pending = desc_wr_seen != desc_rd_ptr_gray;
-  assign cfg_pending = cfg_wr_seen != cfg_rd_ptr_gray;
   assign gate_next = desc_pending || cfg_pending || wake || sequencer_busy || !link_empty;
 
   // The gate stays open from reset, so the gated units see the release of their reset.
--- a/rtl/fe_ingest.sv
+++ b/rtl/fe_ingest.sv
@@ -160,26 +160,34 @@
   end
 
   // Burst window
-  // It stays open until the word holding sample marker + 512 + 128 nsym + 79 is in the ring, which is when the
-  // written sample count reaches marker + 592 + 128 nsym.
+  // It stays open until the word holding sample marker + 512 + 128 nsym + 79 is in the ring for every burst taken
+  // while it was open, which is when the written sample count reaches the latest of their marker + 592 + 128 nsym.
   logic [16:0] marker_count;
   logic [4:0]  marker_nsym;
   logic [5:0]  window_blocks;
   logic [16:0] window_end;
+  logic [16:0] burst_end;
   logic        window_reached;
   logic        window_open;
+  logic        window_extends;
 
   assign marker_count = desc_wr_data[29:13];
   assign marker_nsym = desc_wr_data[34:30];
   assign window_blocks = {1'b0, marker_nsym} + 6'd4;
+  assign burst_end = marker_count + {4'd0, window_blocks, 7'd80};
   assign window_reached = $signed({word_count, 1'b0} - window_end) >= 17'sd0;
 
+  // A burst that lies inside an open window must not close it early.
+  assign window_extends = ~window_open | ($signed(burst_end - window_end) > 17'sd0);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_end <= '0;
       window_open <= 1'b0;
     end else if (window_load) begin
-      window_end <= marker_count + {4'd0, window_blocks, 7'd80};
+      if (window_extends) begin
+        window_end <= burst_end;
+      end
       window_open <= 1'b1;
     end else if (window_open && window_reached) begin
       window_open <= 1'b0;
--- a/rtl/merak_demod.sv
+++ b/rtl/merak_demod.sv
@@ -352,6 +352,7 @@
     .wr_en       (tp_wr_en),
     .wr_data     (tp_wr_data),
     .wr_full     (tp_full),
+    .wr_empty    (),
     .wr_free     (tp_free),
     .wr_ptr_gray (),
     .rd_clk      (clk_ncr_root),
@@ -368,6 +369,7 @@
   logic        start_wr_en;
   logic [40:0] start_wr_data;
   logic        start_full;
+  logic        start_queue_empty;
   logic [31:0] time_now;
 
   ncr_timer u_ncr_timer (
@@ -383,6 +385,7 @@
     .start_wr_en   (start_wr_en),
     .start_wr_data (start_wr_data),
     .start_full    (start_full),
+    .start_queue_empty (start_queue_empty),
     .time_now      (time_now),
     .plan_idle     (plan_idle)
   );
@@ -416,6 +419,7 @@
     .wr_en       (start_wr_en),
     .wr_data     (start_wr_data),
     .wr_full     (start_full),
+    .wr_empty    (start_queue_empty),
     .wr_free     (),
     .wr_ptr_gray (),
     .rd_clk      (clk_fe_root),
@@ -519,6 +523,7 @@
     .wr_en       (desc_wr_en),
     .wr_data     (desc_wr_data),
     .wr_full     (desc_full),
+    .wr_empty    (),
     .wr_free     (),
     .wr_ptr_gray (desc_wr_ptr_gray),
     .rd_clk      (clk_core_gated),
@@ -554,6 +559,7 @@
     .wr_en       (cfg_wr_en),
     .wr_data     (cfg_wr_data),
     .wr_full     (cfg_full),
+    .wr_empty    (),
     .wr_free     (),
     .wr_ptr_gray (cfg_wr_ptr_gray),
     .rd_clk      (clk_core_gated),
--- a/rtl/ncr_timer.sv
+++ b/rtl/ncr_timer.sv
@@ -1,7 +1,8 @@
 // The timer counts network-clock ticks and moves the head of the time-plan queue into a local entry register. It
 // raises the wake and window levels once the time reaches the entry's tick less each lead, and at the tick itself
 // pushes a start event towards the front end, flagged late when the tick had already passed. The window level is held
-// for three ticks after each start so the front end sees the queued event before the level drops.
+// for three ticks after each start so the front end sees the queued event before the level drops. The wake level is
+// held until the front end has taken the event, so the core clock stays on until the event's descriptor is there.
 module ncr_timer (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,6 +16,7 @@
   output logic        start_wr_en,
   output logic [40:0] start_wr_data,
   input  logic        start_full,
+  input  logic        start_queue_empty,
   output logic [31:0] time_now,
   output logic        plan_idle
 );
@@ -111,7 +113,9 @@
       start_wr_en <= issue;
       start_recent <= {start_recent[0], start_wr_en};
       window_level <= (entry_ready & window_due) | start_wr_en | (|start_recent);
-      wake_level <= entry_ready & ~issue & wake_due;
+      // The front end's take reaches this side two ticks late at the earliest, and by then its descriptor is
+      // pending at the core gate.
+      wake_level <= (entry_ready & wake_due) | start_wr_en | ~start_queue_empty;
       plan_idle <= tp_empty & ~entry_valid & ~window_level & ~start_wr_en;
     end
   end
