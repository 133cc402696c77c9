// Shift a pattern through every scan chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 40.0;

  logic       clk_scan = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [31:0] hrdata;
  logic [15:0] dec_data;
  logic        hreadyout;
  logic        hresp;
  logic        dec_header;
  logic        dec_last;
  logic        dec_valid;
  logic        fe_stop_ack;

  // Shift mode: test_mode and scan_en high, resets held inactive, functional clocks still
  merak_demod dut (
    .clk_core    (1'b0),
    .rst_core_n  (1'b1),
    .clk_ncr     (1'b0),
    .rst_ncr_n   (1'b1),
    .clk_fe      (1'b0),
    .rst_fe_n    (1'b1),
    .fe_i        (8'h00),
    .fe_q        (8'h00),
    .fe_valid    (1'b0),
    .fe_stop_req (1'b0),
    .fe_stop_ack (fe_stop_ack),
    .hclk        (1'b0),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'h000),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .dec_data    (dec_data),
    .dec_header  (dec_header),
    .dec_last    (dec_last),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b1),
    .clk_scan    (clk_scan),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Every clock gate's functional enable held low, so that only its test pin can open it. The check writes this
  // module from the netlist.
  scan_shift_gate_holds gate_holds ();

  always #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;

  // Chain lengths and inversions come from the stitched netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  bit expected [CHAINS][];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];

  initial begin
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", n), length[n])) begin
        $display("SCAN SHIFT FAIL: no +length%0d", n);
        $finish;
      end
      invert[n] = 1'b0;
      if ($test$plusargs($sformatf("invert%0d", n))) invert[n] = 1'b1;
      if (length[n] > longest) longest = length[n];
    end

    // Each chain is read for at least its own length and 64 bits more, so every flop carries both values.
    cycles = 2 * longest + 64;

    // Pattern: 0011 to show the polarity, then a 16-bit LFSR per chain, seeded apart
    for (int n = 0; n < CHAINS; n++) begin
      logic [15:0] state;

      state = 16'hACE1 ^ 16'(n * 7993);
      expected[n] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        expected[n][k] = k < 4 ? k >= 2 : state[0];
      end
      errors[n] = 0;
      unknown[n] = 0;
      first_error[n] = -1;
    end

    // Sample at the falling edge, before the next bit goes in, so that bit k leaves after length[n] edges.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_scan);
      for (int n = 0; n < CHAINS; n++) begin
        if (k >= length[n]) begin
          if ($isunknown(scan_out[n])) begin
            unknown[n]++;
            if (first_error[n] < 0) first_error[n] = k;
          end else if (scan_out[n] !== (expected[n][k - length[n]] ^ invert[n])) begin
            errors[n]++;
            if (first_error[n] < 0) first_error[n] = k;
          end
        end
      end
      for (int n = 0; n < CHAINS; n++) scan_in[n] = expected[n][k];
    end

    for (int n = 0; n < CHAINS; n++) begin
      $display("chain %0d length %0d bits %0d mismatches %0d unknown %0d first %0d", n, length[n],
               cycles - length[n], errors[n], unknown[n], first_error[n]);
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
