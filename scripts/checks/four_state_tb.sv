// Four-state run from X: control outputs stay known once their domain's reset has acted
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real FE_PERIOD = 12.5;
  localparam real H_PERIOD = 20.0;
  localparam real NCR_PERIOD = 37.037;
  localparam real SCAN_PERIOD = 40.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TIME = 12'h00C;
  localparam logic [11:0] REG_TP_TICK = 12'h010;
  localparam logic [11:0] REG_TP_PUSH = 12'h014;
  localparam logic [11:0] REG_DETECT = 12'h020;
  localparam logic [11:0] REG_STAT_BURSTS = 12'h080;

  // Clocks run from the start; resets start released, so every register starts unknown.
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic hclk = 1'b0;
  logic clk_ncr = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic hresetn = 1'b1;
  logic rst_ncr_n = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  always #(H_PERIOD / 2.0) hclk = ~hclk;
  always #(NCR_PERIOD / 2.0) clk_ncr = ~clk_ncr;
  always #(SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;

  logic [7:0]  fe_i = '0;
  logic [7:0]  fe_q = '0;
  logic        fe_valid = 1'b0;
  logic        fe_stop_req = 1'b0;
  logic        fe_stop_ack;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] dec_data;
  logic        dec_header;
  logic        dec_last;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [7:0]  scan_out;

  // By default hready is the block's own hreadyout, as with a single slave. With +fabric_ready the fabric's default
  // slave owns every data phase but this block's own, so hready is high there, during resets included.
  bit fabric_ready = $test$plusargs("fabric_ready");
  bit data_phase = 1'b0;
  logic hready;

  assign hready = (fabric_ready && !data_phase) ? 1'b1 : hreadyout;

  merak_demod dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_ncr     (clk_ncr),
    .rst_ncr_n   (rst_ncr_n),
    .clk_fe      (clk_fe),
    .rst_fe_n    (rst_fe_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .fe_stop_req (fe_stop_req),
    .fe_stop_ack (fe_stop_ack),
    .hclk        (hclk),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // On the netlist (+netlist) scan_out carries the last flop of each chain, which is data while scan_en is low, and
  // the burst is cut short after its start so that the run stays within a few thousand cycles.
  localparam int NETLIST_BURST_CYCLES = 4000;

  bit netlist = $test$plusargs("netlist");

  // Reporting
  int failures = 0;
  int samples = 0;
  string step = "start";

  function automatic void fail(string reason);
    failures++;
    $display("FOUR STATE MISS %s (at %0.3f us, %s)", reason, $realtime / 1000.0, step);
  endfunction

  // Unknown samples by output, with the steps of the run in which they fell. Only the first 20 are printed.
  int unknown_samples = 0;
  int unknown_count [string];
  real unknown_first [string];
  real unknown_last [string];
  string unknown_steps [string];
  bit unknown_in [string];

  // The first unknown sample of the run asks the netlist probe, where there is one, for the unknown state elements
  // at that moment.
  event snapshot;
  real snapshot_time = -1.0;
  string snapshot_names = "";

  function automatic void sample(string name, logic value);
    samples++;
    if (!$isunknown(value)) return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      unknown_steps[name] = step;
    end else if (!unknown_in.exists({name, "/", step})) begin
      unknown_steps[name] = {unknown_steps[name], ", ", step};
    end
    if (unknown_count[name] == 0 && (snapshot_time < 0.0 || snapshot_time == $realtime)) begin
      snapshot_names = snapshot_names == "" ? name : {snapshot_names, ",", name};
      if (snapshot_time < 0.0) begin
        snapshot_time = $realtime;
        -> snapshot;
      end
    end
    unknown_in[{name, "/", step}] = 1'b1;
    unknown_count[name]++;
    unknown_last[name] = $realtime;
    failures++;
    unknown_samples++;
    if (unknown_samples <= 20) $display("FOUR STATE MISS %s unknown (at %0.3f us, %s)", name, $realtime / 1000.0, step);
  endfunction

  // Checks armed once each domain's reset has acted
  bit bus_armed = 1'b0;
  bit core_armed = 1'b0;
  bit fe_armed = 1'b0;
  bit scan_armed = 1'b0;

  always @(posedge hclk) begin
    #1;
    if (bus_armed) begin
      sample("hreadyout", hreadyout);
      sample("hresp", hresp);
    end
  end

  always @(posedge clk_core) begin
    #1;
    if (core_armed) begin
      sample("dec_valid", dec_valid);
      sample("dec_header", dec_header);
      sample("dec_last", dec_last);
      if (dec_valid === 1'b1) sample("dec_data", ^dec_data);
    end
  end

  always @(posedge clk_fe) begin
    #1;
    if (fe_armed) sample("fe_stop_ack", fe_stop_ack);
  end

  // On the netlist scan_out is only recorded.
  logic [7:0] scan_out_unknown = '0;

  always @(posedge clk_scan) begin
    #1;
    if (scan_armed) begin
      if (!netlist) sample("scan_out", ^scan_out);
      for (int i = 0; i < 8; i++) if ($isunknown(scan_out[i])) scan_out_unknown[i] = 1'b1;
    end
  end

  // Samples at 20 Msps, one in four clk_fe cycles, from a fixed seed
  int fe_phase = 0;

  always @(posedge clk_fe) begin
    #1;
    fe_phase = (fe_phase + 1) % 4;
    fe_valid = fe_phase == 0;
    fe_i = 8'($urandom_range(255, 0));
    fe_q = 8'($urandom_range(255, 0));
  end

  // Resets, each for twice its minimum length; a domain's checks start as its reset asserts.
  task automatic pulse_reset(string name);
    case (name)
      "core": begin
        rst_core_n = 1'b0;
        #1 core_armed = 1'b1;
        #(4 * CORE_PERIOD) rst_core_n = 1'b1;
      end
      "fe": begin
        rst_fe_n = 1'b0;
        #1 fe_armed = 1'b1;
        #(4 * FE_PERIOD) rst_fe_n = 1'b1;
      end
      "bus": begin
        hresetn = 1'b0;
        #1 bus_armed = 1'b1;
        #(4 * H_PERIOD) hresetn = 1'b1;
      end
      "ncr": begin
        rst_ncr_n = 1'b0;
        #(4 * NCR_PERIOD) rst_ncr_n = 1'b1;
      end
      default: fail($sformatf("unknown reset %s", name));
    endcase
    #(8 * NCR_PERIOD);
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    hresetn = 1'b0;
    rst_ncr_n = 1'b0;
    #1;
    core_armed = 1'b1;
    fe_armed = 1'b1;
    bus_armed = 1'b1;
    #(4 * NCR_PERIOD);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    hresetn = 1'b1;
    rst_ncr_n = 1'b1;
    #(8 * NCR_PERIOD);
  endtask

  task automatic finish_run();
    foreach (unknown_count[name])
      $display("FOUR STATE UNKNOWN %s: %0d samples from %0.3f to %0.3f us, in %s", name, unknown_count[name],
               unknown_first[name] / 1000.0, unknown_last[name] / 1000.0, unknown_steps[name]);
    $display("scan_out bits unknown with scan_en low: %08b", scan_out_unknown);
    if (failures > 0) begin
      $display("FOUR STATE FAIL: %0d misses in %0d samples", failures, samples);
      $error("four-state run failed");
    end else begin
      $display("FOUR STATE PASS: %0d samples, no unknown control output", samples);
    end
    $finish;
  endtask

  // One AHB transfer at a time. A transfer that never completes ends the run, since nothing later can pass.
  task automatic ahb(input bit write, input logic [11:0] address, input logic [2:0] size,
                     input logic [31:0] data, output logic [31:0] read_data, output bit error);
    int waits;

    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hready !== 1'b1 && waits < 1000);
    #1;
    data_phase = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 1000);
    if (waits >= 1000) begin
      fail($sformatf("transfer to 0x%03h never completed", address));
      finish_run();
    end
    data_phase = 1'b0;
    read_data = hrdata;
    error = hresp === 1'b1;
    if (!write && !error) sample("hrdata", ^hrdata);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit error;

    ahb(1'b0, address, 3'd2, '0, data, error);
    if (error || data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h%s, expected 0x%08h", address, data, error ? " ERROR" : "", expected));
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;

    ahb(1'b1, address, 3'd2, data, ignored, error);
    if (error) fail($sformatf("write of 0x%03h answered ERROR", address));
  endtask

  // Traffic on every port that has a control output
  task automatic traffic();
    logic [31:0] data;
    bit error;
    real deadline;

    read_expect(REG_ID, 32'h4D44_0001);
    write_word(REG_DETECT, 32'h0000_0090);
    read_expect(REG_DETECT, 32'h0000_0090);
    write_word(REG_DETECT, 32'h0000_00A0);

    // A halfword access gets the two-cycle ERROR response.
    ahb(1'b0, REG_ID, 3'd1, '0, data, error);
    if (!error) fail("halfword read not answered ERROR");

    // Stop request and release
    @(posedge clk_fe);
    #1 fe_stop_req = 1'b1;
    deadline = $realtime + 20000.0;
    while (fe_stop_ack !== 1'b1 && $realtime < deadline) @(posedge clk_fe);
    if (fe_stop_ack !== 1'b1) fail("fe_stop_ack never rose");
    #1 fe_stop_req = 1'b0;
    repeat (4) @(posedge clk_fe);
  endtask

  // One burst with no payload, so that the decoder link carries a header
  task automatic burst();
    logic [31:0] now;
    logic [31:0] data;
    bit error;
    int beats;
    real deadline;

    ahb(1'b0, REG_TIME, 3'd2, '0, now, error);
    write_word(REG_TP_TICK, now + 32'd400);
    write_word(REG_TP_PUSH, 32'h0000_0000);
    if (netlist) begin
      repeat (NETLIST_BURST_CYCLES) @(posedge clk_core);
      return;
    end
    beats = 0;
    deadline = $realtime + 400000.0;
    while (beats < 6 && $realtime < deadline) begin
      @(posedge clk_core);
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        beats++;
        if (dec_header !== 1'b1) fail($sformatf("beat %0d of the header without dec_header", beats));
        if (dec_last !== (beats == 6)) fail($sformatf("beat %0d of the header with dec_last %b", beats, dec_last));
      end
    end
    if (beats < 6) fail($sformatf("only %0d header beats within 400 us", beats));

    // The counters reach hclk through a repeating transfer, some 20 hclk cycles late.
    #(40 * H_PERIOD);
    ahb(1'b0, REG_STAT_BURSTS, 3'd2, '0, data, error);
    if (data[15:0] !== 16'd1) fail($sformatf("STAT_BURSTS 0x%08h after one header", data));
  endtask

  initial begin
    string order;
    string names [8];
    string unknown_at_start;
    int count;
    int start;

    // Let every register sit unknown for a while, with the clocks running. Some output must show it, or the
    // simulator did not start from X and the run proves nothing.
    #(10 * NCR_PERIOD);
    unknown_at_start = "";
    if ($isunknown(hreadyout)) unknown_at_start = {unknown_at_start, " hreadyout"};
    if ($isunknown(hresp)) unknown_at_start = {unknown_at_start, " hresp"};
    if ($isunknown(dec_valid)) unknown_at_start = {unknown_at_start, " dec_valid"};
    if ($isunknown(dec_header)) unknown_at_start = {unknown_at_start, " dec_header"};
    if ($isunknown(dec_last)) unknown_at_start = {unknown_at_start, " dec_last"};
    if ($isunknown(fe_stop_ack)) unknown_at_start = {unknown_at_start, " fe_stop_ack"};
    $display("unknown before any reset:%s", unknown_at_start);
    if (unknown_at_start == "") fail("no output unknown before the first reset");

    // +order is a comma list of core, fe, bus, ncr and together, which asserts every reset at once (the default).
    if (!$value$plusargs("order=%s", order)) order = "together";
    $display("four-state run of the %s, reset order %s, hready %s", netlist ? "netlist" : "RTL", order,
             fabric_ready ? "from the fabric" : "from hreadyout");
    step = {"reset order ", order};
    count = 0;
    start = 0;
    for (int i = 0; i <= order.len(); i++) begin
      if (i == order.len() || order[i] == ",") begin
        if (count == $size(names)) begin
          fail($sformatf("reset order %s has more than %0d steps", order, $size(names)));
          finish_run();
        end
        names[count] = order.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    for (int i = 0; i < count; i++) begin
      if (names[i] == "together") reset_all();
      else pulse_reset(names[i]);
    end
    scan_armed = 1'b1;

    step = "traffic after the order";
    traffic();
    step = "burst after the order";
    burst();

    // Each reset alone in mid-run, and the soft reset, with traffic after each
    step = "fe reset alone";
    pulse_reset("fe");
    traffic();
    step = "ncr reset alone";
    pulse_reset("ncr");
    traffic();
    step = "core reset alone";
    pulse_reset("core");
    traffic();
    step = "bus reset alone";
    pulse_reset("bus");
    traffic();
    step = "soft reset";
    write_word(REG_CTRL, 32'h1);
    #(8 * NCR_PERIOD);
    write_word(REG_CTRL, 32'h0);
    #(8 * NCR_PERIOD);
    traffic();

    if (!bus_armed || !core_armed || !fe_armed) fail("a domain was never reset");
    finish_run();
  end

  initial begin
    #2ms;
    $display("FOUR STATE FAIL: watchdog at 2 ms");
    $error("four-state run timed out");
    $finish;
  end

endmodule
