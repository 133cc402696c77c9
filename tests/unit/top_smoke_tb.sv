// Smoke test of merak_demod: one clean burst from AHB set-up to the decoder link
`timescale 1ns / 1ps

module top_smoke_tb;

  localparam logic [63:0] CODE       = 64'hC3A5_9F10_6E2B_D847;
  localparam logic [31:0] START_TICK = 32'd1000;
  localparam int          NSYM       = 4;
  localparam int          AMPLITUDE  = 64;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic hclk = 1'b0;
  logic clk_ncr = 1'b0;

  always #4.255 clk_core = ~clk_core;
  always #6.25 clk_fe = ~clk_fe;
  always #10.0 hclk = ~hclk;
  always #18.5185 clk_ncr = ~clk_ncr;

  // Ports
  logic        rst_core_n = 1'b0;
  logic        rst_ncr_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [7:0]  fe_i = '0;
  logic [7:0]  fe_q = '0;
  logic        fe_valid = 1'b0;
  logic        fe_stop_ack;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] dec_data;
  logic        dec_header;
  logic        dec_last;
  logic        dec_valid;
  logic [7:0]  scan_out;

  merak_demod u_merak_demod (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_ncr     (clk_ncr),
    .rst_ncr_n   (rst_ncr_n),
    .clk_fe      (clk_fe),
    .rst_fe_n    (rst_fe_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .fe_stop_req (1'b0),
    .fe_stop_ack (fe_stop_ack),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'd2),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .dec_data    (dec_data),
    .dec_header  (dec_header),
    .dec_last    (dec_last),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b1),
    .clk_scan    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // Clean burst: one sample every fourth clk_fe edge, each the chip of the code as +-AMPLITUDE on I.
  // The stream repeats the code from the first sample, so every code period looks like a +1 symbol.
  int sample_count = 0;
  int phase = 0;

  always @(posedge clk_fe) begin
    if (rst_fe_n) begin
      phase <= (phase + 1) % 4;
      fe_valid <= phase == 0;
      if (phase == 0) begin
        fe_i <= CODE[(sample_count % 128) / 2] ? 8'(-AMPLITUDE) : 8'(AMPLITUDE);
        fe_q <= '0;
        sample_count <= sample_count + 1;
      end
    end
  end

  // AHB-Lite word write with a single slave, so hready follows hreadyout
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    check(!hresp, $sformatf("write 0x%03h answered OKAY", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    value = hrdata;
  endtask

  // Decoder link monitor
  logic [15:0] header [6];
  int          header_beats = 0;
  int          symbols = 0;
  int          early_last = 0;
  int          bad_symbols = 0;
  bit          burst_done = 1'b0;

  always @(posedge clk_core) begin
    if (dec_valid && !burst_done) begin
      $display("beat %04h header %0d last %0d", dec_data, dec_header, dec_last);
      if (dec_header) begin
        if (header_beats < 6) begin
          header[header_beats] <= dec_data;
        end
        header_beats <= header_beats + 1;
      end else begin
        symbols <= symbols + 1;
        if ($signed(dec_data[15:8]) <= 0 || $signed(dec_data[15:8]) < $signed(dec_data[7:0]) || -$signed(dec_data[15:8]) > $signed(dec_data[7:0])) begin
          bad_symbols <= bad_symbols + 1;
        end
      end
      if (dec_last) begin
        burst_done <= 1'b1;
      end
      if (dec_last && dec_header && header_beats != 5) begin
        early_last <= early_last + 1;
      end
    end
  end

  logic [31:0] bursts;
  logic [31:0] events;
  logic [31:0] gate;
  logic [31:0] cycles;
  int          passes;
  int          search_cycles;

  initial begin
    passes = (128 + u_merak_demod.CORRELATORS - 1) / u_merak_demod.CORRELATORS;
    search_cycles = 2 * passes * 512;
    #200;
    rst_core_n = 1'b1;
    rst_ncr_n = 1'b1;
    rst_fe_n = 1'b1;
    hresetn = 1'b1;

    // Code 0 and one time-plan entry
    ahb_write(12'h040, CODE[31:0]);
    ahb_write(12'h044, CODE[63:32]);
    ahb_write(12'h010, START_TICK);
    ahb_write(12'h014, {21'd0, 3'd0, 3'd0, 5'(NSYM)});

    fork
      wait (burst_done);
      #400us;
    join_any
    repeat (20) @(posedge clk_core);

    // Status counters, after the transfer to hclk has repeated
    repeat (40) @(posedge hclk);
    ahb_read(12'h080, bursts);
    ahb_read(12'h084, events);
    ahb_read(12'h088, gate);
    ahb_read(12'h08C, cycles);
    $display("STAT_BURSTS %08h STAT_EVENTS %08h STAT_GATE %08h STAT_CYCLES %0d (search alone %0d)", bursts, events, gate, cycles, search_cycles);

    check(burst_done, "burst ends with dec_last");
    check(header_beats == 6, $sformatf("six header beats (%0d)", header_beats));
    check(header[0][15], "header H0 detected flag");
    check(header[0][14:13] == 2'b00, "header H0 lost and overrun flags clear");
    check(header[0][11:9] == 3'd0 && header[0][4:0] == 5'(NSYM), "header H0 code and nsym");
    check({header[1], header[2]} == START_TICK, "header H1 and H2 start tick");
    check(symbols == NSYM, $sformatf("%0d symbols (%0d)", NSYM, symbols));
    check(early_last == 0, "no dec_last inside the header");
    check(bad_symbols == 0, "symbols near +1");
    check(bursts == 32'h0001_0001, "one header sent and one burst detected");
    check(events == 32'd0, "no lost burst and no overrun");
    check(gate[15:0] != 16'd0, "core clock gate closed at least once");
    check(cycles > search_cycles && cycles <= 32'd24064, "burst cycles above the search and within the slot");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
