// Scan capture patterns on the netlist, or their reference on the RTL
`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFT = 4096;
  localparam real SCAN_PERIOD = 40.0;

  // The tester drives 5 ns after a clk_scan edge and strobes 20 ns after it.
  localparam real DRIVE_DELAY = 5.0;
  localparam real STROBE_DELAY = 20.0;

  logic clk_scan = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_ncr_n = 1'b0;
  logic hresetn = 1'b0;

  logic [7:0]  fe_i = '0;
  logic [7:0]  fe_q = '0;
  logic        fe_valid = 1'b0;
  logic        fe_stop_req = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        dec_ready = 1'b0;

  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] dec_data;
  logic        dec_header;
  logic        dec_last;
  logic        dec_valid;
  logic        fe_stop_ack;

  // Test mode throughout, functional clocks still
  merak_demod dut (
    .clk_core    (1'b0),
    .rst_core_n  (rst_core_n),
    .clk_ncr     (1'b0),
    .rst_ncr_n   (rst_ncr_n),
    .clk_fe      (1'b0),
    .rst_fe_n    (rst_fe_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .fe_stop_req (fe_stop_req),
    .fe_stop_ack (fe_stop_ack),
    .hclk        (1'b0),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .dec_data    (dec_data),
    .dec_header  (dec_header),
    .dec_last    (dec_last),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .clk_scan    (clk_scan),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Register deposit and read-back on the RTL, SRAM read data and clock gate enables on either. The check writes
  // this module for each run.
  scan_capture_access access ();

  // A tester cycle starts every period. The tester withholds clk_scan's rising edge while edges_held counts down.
  event cycle_start;
  int edges_held = 0;

  initial forever begin
    #(SCAN_PERIOD / 2.0);
    if (edges_held > 0) edges_held--;
    else clk_scan = 1'b1;
    -> cycle_start;
    #(SCAN_PERIOD / 2.0) clk_scan = 1'b0;
  end

  // Tester rule
  // No output is strobed in a tester cycle in which a reset changes. The timing constraints cut the paths from
  // the reset ports to the outputs on this rule, so a strobe in such a cycle is an error, wherever it falls. Every
  // reset is high at each shift edge once the patterns have begun.
  logic [3:0] resets;
  bit reset_changed;
  bit strobed;
  bit strobe_in_reset_cycles;
  bit patterns_begun = 1'b0;
  int rule_errors = 0;

  assign resets = {hresetn, rst_ncr_n, rst_fe_n, rst_core_n};

  always @(resets) reset_changed = 1'b1;

  always @(cycle_start) begin
    assert (!(strobed && reset_changed)) else begin
      rule_errors++;
      $error("STROBE IN RESET CYCLE: outputs strobed in the tester cycle ending at %0t, in which a reset changed",
             $time);
    end
    reset_changed = 1'b0;
    strobed = 1'b0;
  end

  always @(posedge clk_scan) begin
    if (patterns_begun && scan_en) begin
      assert (resets == '1) else begin
        rule_errors++;
        $error("RESET LOW AT SHIFT EDGE: resets %b at the clk_scan edge at %0t", resets, $time);
      end
    end
  end

  // Outputs at a strobe
  int results;
  int strobes = 0;
  int missed = 0;

  function automatic logic [53:0] outputs();
    return {fe_stop_ack, dec_data, dec_header, dec_last, dec_valid, hrdata, hreadyout, hresp};
  endfunction

  task automatic strobe(input int pattern, input int kind);
    if (reset_changed && !strobe_in_reset_cycles) begin
      missed++;
      return;
    end
    strobed = 1'b1;
    assert (!reset_changed) else begin
      rule_errors++;
      $error("STROBE IN RESET CYCLE: pattern %0d strobe %0d at %0t, a reset changed in this cycle", pattern, kind,
             $time);
    end
    strobes++;
    $fwrite(results, "O %0d %0d %b %b\n", pattern, kind, outputs(), scan_out);
  endtask

  // Pattern files
  int patterns;
  int shift_cycles;
  bit rtl;
  string path;
  int inputs_file;
  int shift_file;
  int state_file;

  logic [3:0]    pattern_resets;
  logic          pattern_pulse;
  logic [70:0]   pattern_inputs;
  logic [255:0]  pattern_srams;
  logic [MAX_SHIFT-1:0] load [CHAINS];
  logic [MAX_SHIFT-1:0] unload [CHAINS];

  function automatic int open_file(string plusarg, string mode);
    string name;
    int handle;
    if (!$value$plusargs({plusarg, "=%s"}, name)) $fatal(1, "SCAN CAPTURE: no +%s", plusarg);
    handle = $fopen(name, mode);
    if (handle == 0) $fatal(1, "SCAN CAPTURE: cannot open %s", name);
    return handle;
  endfunction

  task automatic read_pattern(input int pattern);
    int count;
    count = $fscanf(inputs_file, "%b %b %h %h\n", pattern_resets, pattern_pulse, pattern_inputs, pattern_srams);
    if (count != 4) $fatal(1, "SCAN CAPTURE: inputs of pattern %0d unread", pattern);
    if (!rtl) begin
      for (int n = 0; n < CHAINS; n++) begin
        load[n] = '0;
        count = $fscanf(shift_file, "%b\n", load[n]);
        if (count != 1) $fatal(1, "SCAN CAPTURE: chain %0d load of pattern %0d unread", n, pattern);
      end
    end
  endtask

  task automatic apply_inputs();
    {fe_i, fe_q, fe_valid, fe_stop_req, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, dec_ready} = pattern_inputs;
  endtask

  task automatic wait_drive();
    @(cycle_start);
    #(DRIVE_DELAY);
  endtask

  initial begin
    rtl = $test$plusargs("rtl");
    strobe_in_reset_cycles = $test$plusargs("strobe_in_reset_cycles");
    if (!$value$plusargs("patterns=%d", patterns)) $fatal(1, "SCAN CAPTURE: no +patterns");
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) $fatal(1, "SCAN CAPTURE: no +shift_cycles");
    if (shift_cycles < 1 || shift_cycles > MAX_SHIFT) $fatal(1, "SCAN CAPTURE: %0d shift cycles", shift_cycles);

    // Hierarchy of the RTL, for the register list
    if ($value$plusargs("hierarchy=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, dut);
      #1;
      $finish;
    end
    if ($value$plusargs("registers=%s", path)) begin
      access.describe(path);
      $finish;
    end

    // Reset pulse on all four resets in test mode, with scan_en high
    repeat (2) wait_drive();
    {rst_core_n, rst_fe_n, rst_ncr_n, hresetn} = '1;

    // Asynchronous pins of the netlist with every reset high, then with each reset low alone, the clock still
    if ($value$plusargs("reset_pins=%s", path)) begin
      results = $fopen(path, "w");
      edges_held = 6;
      wait_drive();
      access.write_reset_pins(results, "none");
      for (int n = 0; n < 4; n++) begin
        wait_drive();
        {hresetn, rst_ncr_n, rst_fe_n, rst_core_n} = ~(4'b0001 << n);
        #(STROBE_DELAY - DRIVE_DELAY);
        access.write_reset_pins(results, $sformatf("%0d", n));
      end
      $fwrite(results, "END\n");
      $fclose(results);
      $finish;
    end

    results = open_file("results", "w");
    inputs_file = open_file("inputs", "r");
    if (rtl) state_file = open_file("state", "r");
    else shift_file = open_file("shift", "r");
    patterns_begun = 1'b1;

    // The RTL takes its state by deposit, so only the netlist shifts. Pattern p's load cycles unload pattern p - 1,
    // and the first of them is p - 1's cycle after the capture edge.
    for (int p = 0; p <= patterns; p++) begin
      int cycles;

      if (p < patterns) read_pattern(p);
      cycles = rtl ? 1 : shift_cycles;
      for (int n = 0; n < CHAINS; n++) unload[n] = 'z;

      for (int c = 0; c < cycles; c++) begin
        wait_drive();
        if (c == 0 && p > 0) begin
          scan_en = 1'b1;
          {hresetn, rst_ncr_n, rst_fe_n, rst_core_n} = '1;
        end
        if (!rtl && p < patterns) begin
          for (int n = 0; n < CHAINS; n++) scan_in[n] = load[n][shift_cycles - 1 - c];
        end
        #(STROBE_DELAY - DRIVE_DELAY);
        if (c == 0 && p > 0) begin
          strobe(p - 1, 1);
          if (rtl) access.write_state(results, p - 1);
          #1 access.release_srams();
        end
        if (!rtl && p > 0 && (!reset_changed || strobe_in_reset_cycles)) begin
          strobed = 1'b1;
          for (int n = 0; n < CHAINS; n++) unload[n][c] = scan_out[n];
        end
      end
      if (!rtl && p > 0) begin
        for (int n = 0; n < CHAINS; n++) $fwrite(results, "U %0d %0d %b\n", p - 1, n, unload[n]);
      end
      if (p == patterns) break;

      // Capture cycle: scan_en low, the pattern's inputs and resets, SRAM read data alike in both simulations
      @(cycle_start);
      #1;
      if (rtl) access.deposit(state_file, p);
      access.force_srams(pattern_srams);
      #(DRIVE_DELAY - 1);
      scan_en = 1'b0;
      apply_inputs();
      {hresetn, rst_ncr_n, rst_fe_n, rst_core_n} = ~pattern_resets;
      if (pattern_pulse) edges_held = 2;
      #(STROBE_DELAY - DRIVE_DELAY);
      strobe(p, 0);
      #(SCAN_PERIOD - STROBE_DELAY - 5.0);
      if (!rtl) access.write_gates(results, p);

      // A reset pulse pattern has no capture edge. Its reset is released in a cycle of its own, and the unload
      // strobes begin in the cycle after that, so that only the asynchronous pins can have changed the loaded state.
      if (pattern_pulse) begin
        wait_drive();
        {hresetn, rst_ncr_n, rst_fe_n, rst_core_n} = '1;
        #(SCAN_PERIOD - DRIVE_DELAY - 5.0);
      end
    end

    $fwrite(results, "DONE %0d %0d %0d %0d\n", patterns, strobes, missed, rule_errors);
    $fclose(results);
    $display("SCAN CAPTURE DONE patterns %0d strobes %0d missed %0d rule errors %0d", patterns, strobes, missed,
             rule_errors);
    $finish;
  end

endmodule
