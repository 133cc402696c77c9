// Core and soft resets placed on the configuration queue's pop, against the next burst
`timescale 1ns / 1ps

module config_reset_tb;

  localparam int NSYM = 4;

  // A grid of noise has its peak near 7 times its mean energy, so LOW (once the mean) always detects a burst of
  // noise and HIGH (32 times the mean) never does.
  localparam logic [7:0] LOW = 8'h08;
  localparam logic [7:0] HIGH = 8'hFF;

  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_TIME    = 12'h00C;
  localparam logic [11:0] REG_TP_TICK = 12'h010;
  localparam logic [11:0] REG_TP_PUSH = 12'h014;
  localparam logic [11:0] REG_DETECT  = 12'h020;

  // Clocks
  real core_period = 7.5;
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic hclk = 1'b0;
  logic clk_ncr = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  always #6.25 clk_fe = ~clk_fe;
  always #18.5185 clk_ncr = ~clk_ncr;

  // hclk stops low while hclk_hold is set, as when the fabric sleeps, and its next rising edge comes at the release.
  bit hclk_hold = 1'b0;

  initial begin
    forever begin
      if (hclk_hold) begin
        wait (!hclk_hold);
      end else begin
        #10.0;
      end
      hclk = 1'b1;
      #10.0 hclk = 1'b0;
    end
  end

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
  string scene = "set-up";

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass: %s: %s", scene, name);
    end else begin
      failed++;
      $display("FAIL: %s: %s", scene, name);
    end
  endtask

  // Sample stream of uniform noise at 20 Msps, one sample in four clk_fe cycles
  int phase = 0;

  always @(posedge clk_fe) begin
    phase <= (phase + 1) % 4;
    fe_valid <= phase == 0;
    if (phase == 0) begin
      fe_i <= 8'($urandom_range(0, 63) - 32);
      fe_q <= 8'($urandom_range(0, 63) - 32);
    end
  end

  // AHB-Lite with a single slave, so hready follows hreadyout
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
    if (hresp) begin
      check(1'b0, $sformatf("write 0x%03h answered OKAY", address));
    end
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

  // Pops of the configuration queue, seen as steps of its read pointer on the core clock
  int  pops = 0;
  int  writes = 0;
  real pop_ns = 0.0;
  real reset_ns = 0.0;

  always @(u_merak_demod.u_config_queue.rd_ptr_gray) begin
    pops++;
    pop_ns = $realtime;
  end

  always @(negedge u_merak_demod.core_rst_n) begin
    reset_ns = $realtime;
  end

  // A lone write whose entry is popped with nothing else in the queue
  task automatic config_write(input logic [11:0] address, input logic [31:0] value);
    int earlier;

    earlier = pops;
    ahb_write(address, value);
    wait (pops != earlier);
    writes++;
  endtask

  // Wait from the pop until the chosen point of the chosen core cycle after it
  task automatic wait_after_pop(input int cycle);
    real chosen_ns;

    chosen_ns = pop_ns + (cycle + 0.5) * core_period;
    check(chosen_ns > $realtime, $sformatf("pop seen before cycle %0d after it", cycle));
    if (chosen_ns > $realtime) begin
      #(chosen_ns - $realtime);
    end
  endtask

  task automatic check_reset_cycle(input int cycle);
    real since_pop;

    since_pop = reset_ns - pop_ns;
    check(reset_ns > pop_ns && since_pop > cycle * core_period && since_pop < (cycle + 1) * core_period,
          $sformatf("core reset asserted in cycle %0d after the pop (%.2f ns after it)", cycle, since_pop));
  endtask

  // rst_core_n for four core cycles, twice the minimum length
  task automatic core_reset_after_pop(input logic [7:0] threshold, input int cycle);
    int earlier;

    earlier = pops;
    ahb_write(REG_DETECT, {24'd0, threshold});
    wait (pops != earlier);
    writes++;
    wait_after_pop(cycle);
    rst_core_n = 1'b0;
    #1;
    check_reset_cycle(cycle);
    #(4.0 * core_period);
    rst_core_n = 1'b1;
  endtask

  // The DETECT write and the CTRL write go back to back. hclk then stops in the CTRL write's data phase, after the
  // DETECT entry is in the queue, and restarts at the chosen point, so SOFT_RESET is set in the chosen core cycle.
  task automatic soft_reset_after_pop(input logic [7:0] threshold, input int cycle);
    int earlier;

    earlier = pops;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = REG_DETECT;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    haddr = REG_CTRL;
    hwdata = {24'd0, threshold};
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #1;
    hclk_hold = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'd1;
    wait (pops != earlier);
    writes++;
    wait_after_pop(cycle);
    hclk_hold = 1'b0;
    #1;
    check_reset_cycle(cycle);

    // Eight hclk cycles cover the network clock's minimum of two cycles.
    repeat (8) @(posedge hclk);
    ahb_write(REG_CTRL, 32'd0);
  endtask

  // Decoder link, one burst at a time
  logic [15:0] header [6];
  int          header_beats;
  int          symbols;
  bit          burst_done;

  task automatic clear_link();
    header_beats = 0;
    symbols = 0;
    burst_done = 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (dec_valid && !burst_done) begin
      if (dec_header) begin
        if (header_beats < 6) begin
          header[header_beats] = dec_data;
        end
        header_beats++;
      end else begin
        symbols++;
      end
      if (dec_last) begin
        burst_done = 1'b1;
      end
    end
  end

  // One burst of noise, planned after every domain has left reset, whose detection shows the threshold in use
  task automatic burst(input logic [7:0] threshold);
    logic [31:0] status;
    logic [31:0] now;
    logic [31:0] tick;

    check(pops == writes, $sformatf("one pop for each configuration write (%0d, %0d)", pops, writes));
    do begin
      ahb_read(REG_STATUS, status);
    end while (status[2:0] != 3'b000);

    // The network time reaches hclk by a repeating transfer, so it is read after a few of them.
    #2000;
    ahb_read(REG_TIME, now);
    tick = now + 32'd600;
    clear_link();
    ahb_write(REG_TP_TICK, tick);
    ahb_write(REG_TP_PUSH, {27'd0, 5'(NSYM)});
    fork
      wait (burst_done);
      #1ms;
    join_any
    disable fork;

    check(burst_done, "burst ends with dec_last");
    check(header_beats == 6, $sformatf("six header beats (%0d)", header_beats));
    check({header[1], header[2]} == tick, "header carries the planned tick");
    check(header[0][14:13] == 2'b00, "no lost or overrun flag");
    if (threshold == LOW) begin
      check(header[0][15], "burst detected at the low threshold");
      check(symbols == NSYM, $sformatf("%0d symbols (%0d)", NSYM, symbols));
    end else begin
      check(!header[0][15], "burst not detected at the high threshold");
      check(symbols == 0, $sformatf("no symbols (%0d)", symbols));
    end
  endtask

  // Each scene's write flips the threshold, so a lost write shows as the wrong detection.
  initial begin
    logic [7:0] threshold;

    $display("clk_core period %.3f ns", core_period);
    #200;
    hresetn = 1'b1;
    rst_core_n = 1'b1;
    rst_ncr_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (4) @(posedge hclk);
    pops = 0;

    scene = "no reset, high threshold";
    config_write(REG_DETECT, {24'd0, HIGH});
    burst(HIGH);
    scene = "no reset, low threshold";
    config_write(REG_DETECT, {24'd0, LOW});
    burst(LOW);

    for (int cycle = 0; cycle < 2; cycle++) begin
      for (int flip = 0; flip < 2; flip++) begin
        threshold = flip == 0 ? HIGH : LOW;
        scene = $sformatf("rst_core_n in cycle %0d after the pop, threshold 0x%02h", cycle, threshold);
        core_reset_after_pop(threshold, cycle);
        burst(threshold);
      end
    end

    for (int cycle = 0; cycle < 2; cycle++) begin
      for (int flip = 0; flip < 2; flip++) begin
        threshold = flip == 0 ? HIGH : LOW;
        scene = $sformatf("soft reset in cycle %0d after the pop, threshold 0x%02h", cycle, threshold);
        soft_reset_after_pop(threshold, cycle);
        burst(threshold);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
