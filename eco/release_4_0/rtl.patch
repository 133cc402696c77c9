--- a/design.json
+++ b/design.json
@@ -7,7 +7,7 @@
     "rtl/clock_gate.sv",
     "rtl/handshake.sv",
     "rtl/async_fifo.sv",
-    "rtl/ram_2p_512x32.sv",
+    "rtl/ram_2p_1024x32.sv",
     "rtl/ram_1p_512x32.sv",
     "rtl/fe_ingest.sv",
     "rtl/sample_ring.sv",
@@ -64,7 +64,7 @@
   },
   "spec": "doc/plan.rst",
   "model": "model/merak_model.py",
-  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
+  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
   "platform": "ihp-sg13g2",
   "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
   "goal": {"figure": "bench_burst_cycles", "claimed": null},
--- a/rtl/merak_demod.sv
+++ b/rtl/merak_demod.sv
@@ -482,6 +482,26 @@
     .rd_data  (ring_rd_data)
   );
 
+  // The ring ends at word 3,071, so neither side addresses bank 3. A domain is judged only once it has been in
+  // reset, since a random start state may hold any address until then, and never in test mode, where scan loads
+  // any state.
+`ifndef SYNTHESIS
+  logic ring_fe_checked = 1'b0;
+  logic ring_core_checked = 1'b0;
+
+  always @(posedge clk_fe_root) begin
+    if (!fe_rst_n) ring_fe_checked <= 1'b1;
+    else if (ring_fe_checked && !test_mode && ring_wr_en && ring_wr_addr[11:10] == 2'd3)
+      $error("sample ring: write to word %0d, past the ring's end", ring_wr_addr);
+  end
+
+  always @(posedge clk_core_gated) begin
+    if (!core_rst_n) ring_core_checked <= 1'b1;
+    else if (ring_core_checked && !test_mode && ring_rd_en && ring_rd_addr[11:10] == 2'd3)
+      $error("sample ring: read of word %0d, past the ring's end", ring_rd_addr);
+  end
+`endif
+
   // Descriptor queue and write count into the core
   logic        desc_empty;
   logic [70:0] desc_data;
--- /dev/null
+++ b/rtl/ram_2p_1024x32.sv
@@ -0,0 +1,53 @@
+// Two-port 1024x32 SRAM, port A writes and port B reads
+module ram_2p_1024x32 (
+  input  logic        clk_write,
+  input  logic        write_enable,
+  input  logic [9:0]  write_address,
+  input  logic [31:0] write_data,
+  input  logic        clk_read,
+  input  logic        read_enable,
+  input  logic [9:0]  read_address,
+  output logic [31:0] read_data
+);
+
+  // Port A never reads, so its data output is left open.
+  /* verilator lint_off PINCONNECTEMPTY */
+  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+    .A_CLK       (clk_write),
+    .A_MEN       (write_enable),
+    .A_WEN       (write_enable),
+    .A_REN       (1'b0),
+    .A_ADDR      (write_address),
+    .A_DIN       (write_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (10'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0),
+    .B_CLK       (clk_read),
+    .B_MEN       (read_enable),
+    .B_WEN       (1'b0),
+    .B_REN       (read_enable),
+    .B_ADDR      (read_address),
+    .B_DIN       (32'd0),
+    .B_DLY       (1'b1),
+    .B_DOUT      (read_data),
+    .B_BM        (32'd0),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (10'd0),
+    .B_BIST_DIN  (32'd0),
+    .B_BIST_BM   (32'd0)
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
+endmodule
--- a/rtl/sample_ring.sv
+++ b/rtl/sample_ring.sv
@@ -1,4 +1,7 @@
-// Sample ring: six two-port banks written on clk_fe and read on clk_core
+// Sample ring: three two-port banks of 1,024 words, written on clk_fe and read on clk_core. Word address bits
+// [11:10] pick the bank and [9:0] the row. The ring ends at word 3,071, so bank 3 is never addressed (the top level
+// checks this in simulation). A read returns its word in rd_data two edges after the request, through a capture
+// register at each macro and the bank multiplexer.
 module sample_ring (
   input  logic        clk_fe,
   input  logic        clk_core,
@@ -10,28 +13,28 @@
   output logic [31:0] rd_data
 );
 
-  localparam int BANKS = 6;
+  localparam int BANKS = 3;
 
   logic [31:0] read_data [BANKS];
   logic [31:0] capture [BANKS];
-  logic [2:0]  read_bank;
-  logic [2:0]  capture_bank;
+  logic [1:0]  read_bank;
+  logic [1:0]  capture_bank;
 
   for (genvar b = 0; b < BANKS; b++) begin : u_bank
     logic write_enable;
     logic read_enable;
 
-    assign write_enable = wr_en & (wr_addr[11:9] == 3'(b));
-    assign read_enable = rd_en & (rd_addr[11:9] == 3'(b));
+    assign write_enable = wr_en & (wr_addr[11:10] == 2'(b));
+    assign read_enable = rd_en & (rd_addr[11:10] == 2'(b));
 
-    ram_2p_512x32 u_ram (
+    ram_2p_1024x32 u_ram (
       .clk_write     (clk_fe),
       .write_enable  (write_enable),
-      .write_address (wr_addr[8:0]),
+      .write_address (wr_addr[9:0]),
       .write_data    (wr_data),
       .clk_read      (clk_core),
       .read_enable   (read_enable),
-      .read_address  (rd_addr[8:0]),
+      .read_address  (rd_addr[9:0]),
       .read_data     (read_data[b])
     );
   end
@@ -46,19 +49,16 @@
 
   // Bank index follows the read by two edges
   always_ff @(posedge clk_core) begin
-    read_bank <= rd_addr[11:9];
+    read_bank <= rd_addr[11:10];
     capture_bank <= read_bank;
   end
 
   // Read multiplexer
   always_ff @(posedge clk_core) begin
     case (capture_bank)
-      3'd0:    rd_data <= capture[0];
-      3'd1:    rd_data <= capture[1];
-      3'd2:    rd_data <= capture[2];
-      3'd3:    rd_data <= capture[3];
-      3'd4:    rd_data <= capture[4];
-      default: rd_data <= capture[5];
+      2'd0:    rd_data <= capture[0];
+      2'd1:    rd_data <= capture[1];
+      default: rd_data <= capture[2];
     endcase
   end
 
