// Unit testbench of ahb_regs: register map, queues and the collision cases of the interface
`timescale 1ns/1ps

module ahb_regs_tb;

  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n;

  bit clock_on = 1'b1;

  always #10ns hclk = clock_on ? ~hclk : 1'b0;

  reset_sync u_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // Bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Single slave: the bus ready is this slave's, and high while hresetn is asserted as the interconnect makes it
  assign hready = hreadyout | ~hresetn;

  // Other ports
  logic        soft_reset;
  logic        cfg_wr_en;
  logic [37:0] cfg_wr_data;
  logic        cfg_full;
  logic        tp_wr_en;
  logic [39:0] tp_wr_data;
  logic        tp_full;
  logic [3:0]  tp_free;
  logic        tp_in_reset = 1'b0;
  logic [15:0] window_lead;
  logic [15:0] wake_lead;
  logic [96:0] status_data = '0;
  logic [31:0] time_data = '0;
  logic        core_in_reset = 1'b0;
  logic        fe_in_reset = 1'b0;
  logic        ncr_in_reset = 1'b0;
  logic        plan_idle = 1'b1;

  ahb_regs u_ahb_regs (
    .clk           (hclk),
    .rst_n         (rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .soft_reset    (soft_reset),
    .cfg_wr_en     (cfg_wr_en),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_full      (cfg_full),
    .tp_wr_en      (tp_wr_en),
    .tp_wr_data    (tp_wr_data),
    .tp_full       (tp_full),
    .tp_free       (tp_free),
    .tp_in_reset   (tp_in_reset),
    .window_lead   (window_lead),
    .wake_lead     (wake_lead),
    .status_valid  (1'b0),
    .status_data   (status_data),
    .time_valid    (1'b0),
    .time_data     (time_data),
    .core_in_reset (core_in_reset),
    .fe_in_reset   (fe_in_reset),
    .ncr_in_reset  (ncr_in_reset),
    .plan_idle     (plan_idle)
  );

  int errors = 0;
  int passed = 0;
  int failed = 0;
  bit inject_fault = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  // Queue models
  // The configuration queue holds 16 entries and drains one a cycle while draining is on. The time-plan queue holds
  // eight and drains only when the test takes entries out. Counts move on the clock edge like the real queues.
  int          config_count = 0;
  int          plan_count = 0;
  bit          config_draining = 1'b1;
  logic [37:0] config_seen [$];
  logic [39:0] plan_entries [$];

  assign cfg_full = config_count == 16;
  assign tp_full = (plan_count == 8) & ~inject_fault;
  assign tp_free = 4'(8 - plan_count);

  always @(posedge hclk) begin
    int next_count;
    next_count = config_count;
    if (cfg_wr_en) begin
      check(config_count < 16, "push into a full configuration queue");
      config_seen.push_back(cfg_wr_data);
      next_count++;
    end
    if (config_draining && config_count > 0) begin
      next_count--;
    end
    config_count <= next_count;
    if (tp_wr_en) begin
      check(plan_count < 8, "push into a full time-plan queue");
      check(!tp_in_reset, "push while the time-plan queue is in reset");
      plan_entries.push_back(tp_wr_data);
      plan_count <= plan_count + 1;
    end
  end

  // Delayed events while the master runs
  int drain_after = 0;
  int queue_reset_after = 0;

  always @(posedge hclk) begin
    if (drain_after > 0) begin
      drain_after <= drain_after - 1;
      if (drain_after == 1) begin
        config_draining <= 1'b1;
      end
    end
    if (queue_reset_after > 0) begin
      queue_reset_after <= queue_reset_after - 1;
      if (queue_reset_after == 1) begin
        tp_in_reset <= 1'b0;
      end
    end
  end

  // hreadyout must be high whenever no transfer is in its data phase
  logic data_phase = 1'b0;

  always @(posedge hclk) begin
    if (hready) begin
      data_phase <= hsel & htrans[1];
    end
    if (!data_phase && !hreadyout) begin
      check(1'b0, "hreadyout low with no transfer");
    end
  end

  // Master
  // One transfer, or a burst of them, goes through the pipeline. Each result holds the response, the read data
  // and the cycles that the data phase took.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    bit          error;
    bit          error_first_low;  // the cycle before the last had hresp high and hready low
    logic [31:0] data;
    int          cycles;
  } result_t;

  transfer_t pending [$];
  result_t   results [$];
  bit        bus_busy = 1'b0;

  task automatic idle_bus();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr <= '0;
  endtask

  task automatic put_address(input transfer_t next);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= next.write;
    haddr <= next.address;
    hsize <= next.size;
  endtask

  // Runs the queued transfers back to back and returns when the last data phase ends
  task automatic run_transfers();
    transfer_t in_data;
    bit        have_data = 1'b0;
    result_t   current;
    bit        previous_error_low;
    bit        ready_now;
    bit        response_now;
    logic [31:0] data_now;
    bus_busy = 1'b1;
    if (pending.size() > 0) begin
      put_address(pending[0]);
    end
    while (pending.size() > 0 || have_data) begin
      // Sample in the middle of the cycle, act on the edge that ends it
      @(negedge hclk);
      ready_now = hready;
      response_now = hresp;
      data_now = hrdata;
      @(posedge hclk);
      #1ns;
      if (have_data) begin
        current.cycles++;
        if (ready_now) begin
          current.error = response_now;
          current.error_first_low = previous_error_low;
          current.data = data_now;
          results.push_back(current);
          have_data = 1'b0;
        end
        previous_error_low = response_now & ~ready_now;
      end
      if (ready_now) begin
        if (pending.size() > 0) begin
          in_data = pending.pop_front();
          have_data = 1'b1;
          previous_error_low = 1'b0;
          current = '{error: 1'b0, error_first_low: 1'b0, data: '0, cycles: 0};
          hwdata <= in_data.write ? in_data.data : 32'hDEAD_BEEF;
          if (pending.size() > 0) begin
            put_address(pending[0]);
          end else begin
            idle_bus();
          end
        end
      end
    end
    bus_busy = 1'b0;
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    pending.push_back('{write: 1'b1, address: address, size: size, data: data});
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [2:0] size = 3'b010);
    pending.push_back('{write: 1'b0, address: address, size: size, data: '0});
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output result_t result);
    results.delete();
    queue_write(address, data);
    run_transfers();
    result = results[0];
  endtask

  task automatic read_word(input logic [11:0] address, output result_t result);
    results.delete();
    queue_read(address);
    run_transfers();
    result = results[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    result_t result;
    read_word(address, result);
    check(!result.error && result.data == value,
          $sformatf("%s read %h (error %0d), expected %h", name, result.data, result.error, value));
    check(result.cycles == 1, $sformatf("%s read took %0d cycles", name, result.cycles));
  endtask

  task automatic expect_error(input result_t result, input string name);
    check(result.error, $sformatf("%s: no ERROR", name));
    check(result.error_first_low, $sformatf("%s: ERROR not in two cycles", name));
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Test steps act 1 ns after an edge, clear of the edge itself
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1ns;
  endtask

  task automatic next_edge();
    @(posedge hclk);
    #1ns;
  endtask

  task automatic bus_reset();
    idle_bus();
    hresetn <= 1'b0;
    wait_cycles(3);
    hresetn <= 1'b1;
    wait_cycles(3);
  endtask

  // Register addresses
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] TIME        = 12'h00C;
  localparam logic [11:0] TP_TICK     = 12'h010;
  localparam logic [11:0] TP_PUSH     = 12'h014;
  localparam logic [11:0] TP_LEADS    = 12'h018;
  localparam logic [11:0] DETECT      = 12'h020;
  localparam logic [11:0] LOOP        = 12'h024;
  localparam logic [11:0] CODE        = 12'h040;
  localparam logic [11:0] STAT_BURSTS = 12'h080;
  localparam logic [11:0] STAT_EVENTS = 12'h084;
  localparam logic [11:0] STAT_GATE   = 12'h088;
  localparam logic [11:0] STAT_CYCLES = 12'h08C;

  initial begin
    int      start_errors;
    result_t result;
    int      cycles;
    inject_fault = $test$plusargs("fault");
    idle_bus();
    wait_cycles(4);
    hresetn <= 1'b1;
    wait_cycles(4);

    // Reset values
    start_errors = errors;
    expect_read(ID, 32'h4D44_0001, "ID");
    expect_read(CTRL, 32'h0, "CTRL");
    expect_read(STATUS, 32'h0000_0808, "STATUS");
    expect_read(TIME, 32'h0, "TIME");
    expect_read(TP_TICK, 32'h0, "TP_TICK");
    expect_read(TP_PUSH, 32'h0, "TP_PUSH");
    expect_read(TP_LEADS, 32'h0080_0100, "TP_LEADS");
    expect_read(DETECT, 32'hA0, "DETECT");
    expect_read(LOOP, 32'h7482, "LOOP");
    for (int c = 0; c < 16; c++) begin
      expect_read(CODE + 12'(4 * c), 32'h0, "CODE");
    end
    expect_read(STAT_BURSTS, 32'h0, "STAT_BURSTS");
    check(window_lead == 16'h0100 && wake_lead == 16'h0080, "lead outputs after reset");
    check(!soft_reset, "soft_reset after reset");
    finish_test("reset values", start_errors);

    // Read-back with unlisted fields cleared, writes without wait states
    start_errors = errors;
    config_seen.delete();
    write_word(TP_TICK, 32'h1234_5678, result);
    check(result.cycles == 1 && !result.error, "TP_TICK write");
    write_word(TP_LEADS, 32'h00C0_0200, result);
    check(result.cycles == 1 && !result.error, "TP_LEADS write");
    write_word(DETECT, 32'hFFFF_FF5A, result);
    check(result.cycles == 1 && !result.error, "DETECT write");
    write_word(LOOP, 32'hFFFF_1234, result);
    check(result.cycles == 1 && !result.error, "LOOP write");
    for (int c = 0; c < 16; c++) begin
      write_word(CODE + 12'(4 * c), 32'hC0DE_0000 + 32'(c), result);
      check(result.cycles == 1 && !result.error, "CODE write");
    end
    expect_read(TP_TICK, 32'h1234_5678, "TP_TICK");
    expect_read(TP_LEADS, 32'h00C0_0200, "TP_LEADS");
    check(window_lead == 16'h0200 && wake_lead == 16'h00C0, "lead outputs");
    expect_read(DETECT, 32'h5A, "DETECT");
    expect_read(LOOP, 32'h1234, "LOOP");
    for (int c = 0; c < 16; c++) begin
      expect_read(CODE + 12'(4 * c), 32'hC0DE_0000 + 32'(c), "CODE");
    end
    check(config_seen.size() == 18, $sformatf("%0d configuration writes posted, expected 18", config_seen.size()));
    if (config_seen.size() == 18) begin
      check(config_seen[0] == {6'd8, 32'h5A}, "DETECT posted with its index and field");
      check(config_seen[1] == {6'd9, 32'h1234}, "LOOP posted with its index and field");
      for (int c = 0; c < 16; c++) begin
        check(config_seen[2 + c] == {6'(16 + c), 32'hC0DE_0000 + 32'(c)}, "CODE posted with its index");
      end
    end
    finish_test("read-back and posted configuration", start_errors);

    // Read-only registers ignore writes
    start_errors = errors;
    config_seen.delete();
    write_word(ID, 32'hFFFF_FFFF, result);
    check(!result.error && result.cycles == 1, "ID write OKAY");
    write_word(STATUS, 32'hFFFF_FFFF, result);
    write_word(TIME, 32'hFFFF_FFFF, result);
    write_word(STAT_CYCLES, 32'hFFFF_FFFF, result);
    check(!result.error, "STAT_CYCLES write OKAY");
    expect_read(ID, 32'h4D44_0001, "ID after write");
    expect_read(STAT_CYCLES, 32'h0, "STAT_CYCLES after write");
    check(config_seen.size() == 0 && plan_count == 0, "read-only write posted something");
    finish_test("read-only registers", start_errors);

    // Status mirrors and reset states
    start_errors = errors;
    status_data = {17'h1ABCD, 16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555};
    time_data = 32'hCAFE_F00D;
    core_in_reset = 1'b1;
    ncr_in_reset = 1'b1;
    plan_idle = 1'b0;
    expect_read(STAT_BURSTS, 32'h4444_5555, "STAT_BURSTS");
    expect_read(STAT_EVENTS, 32'h2222_3333, "STAT_EVENTS");
    expect_read(STAT_GATE, 32'h0000_1111, "STAT_GATE");
    expect_read(STAT_CYCLES, 32'h0001_ABCD, "STAT_CYCLES");
    expect_read(TIME, 32'hCAFE_F00D, "TIME");
    expect_read(STATUS, 32'h0000_0805, "STATUS with core and network clock in reset");
    core_in_reset = 1'b0;
    ncr_in_reset = 1'b0;
    fe_in_reset = 1'b1;
    plan_idle = 1'b1;
    expect_read(STATUS, 32'h0000_080A, "STATUS with front end in reset");
    fe_in_reset = 1'b0;
    finish_test("status mirrors", start_errors);

    // TP_PUSH: one wait state, then the entry
    start_errors = errors;
    write_word(TP_TICK, 32'h0000_1000, result);
    write_word(TP_PUSH, 32'h0000_051C, result);
    check(!result.error && result.cycles == 2, $sformatf("TP_PUSH took %0d cycles, error %0d", result.cycles,
                                                         result.error));
    wait_cycles(1);
    check(plan_count == 1 && plan_entries[0] == {32'h1000, 3'd5, 5'd28}, "TP_PUSH entry");
    expect_read(TP_PUSH, 32'h0000_051C, "TP_PUSH");
    expect_read(STATUS, 32'h0000_0708, "STATUS with seven free entries");
    finish_test("time-plan push", start_errors);

    // TP_PUSH with nsym above 28
    start_errors = errors;
    write_word(TP_PUSH, 32'h0000_011D, result);
    expect_error(result, "TP_PUSH nsym 29");
    write_word(TP_PUSH, 32'h0000_001F, result);
    expect_error(result, "TP_PUSH nsym 31");
    wait_cycles(1);
    check(plan_count == 1, "entry pushed with nsym above 28");
    expect_read(TP_PUSH, 32'h0000_051C, "TP_PUSH after refused writes");
    finish_test("time-plan push with nsym above 28", start_errors);

    // TP_PUSH into a full queue
    start_errors = errors;
    for (int n = 0; n < 7; n++) begin
      write_word(TP_PUSH, 32'h0000_0000 + 32'(n), result);
      check(!result.error, "TP_PUSH while free");
    end
    wait_cycles(1);
    check(plan_count == 8, "time-plan queue filled");
    expect_read(STATUS, 32'h0000_0008, "STATUS with no free entries");
    write_word(TP_PUSH, 32'h0000_0003, result);
    expect_error(result, "TP_PUSH into a full queue");
    wait_cycles(1);
    check(plan_count == 8, "entry pushed into a full queue");
    plan_count = plan_count - 1;
    write_word(TP_PUSH, 32'h0000_0003, result);
    check(!result.error, "TP_PUSH after an entry freed");
    plan_count = 0;
    plan_entries.delete();
    finish_test("time-plan push into a full queue", start_errors);

    // TP_PUSH while the network clock or the queue is in reset
    start_errors = errors;
    tp_in_reset = 1'b1;
    ncr_in_reset = 1'b1;
    write_word(TP_PUSH, 32'h0000_0001, result);
    expect_error(result, "TP_PUSH with the queue in reset");
    tp_in_reset = 1'b0;
    write_word(TP_PUSH, 32'h0000_0001, result);
    expect_error(result, "TP_PUSH while STATUS shows the network clock in reset");
    ncr_in_reset = 1'b0;
    write_word(TP_PUSH, 32'h0000_0001, result);
    check(!result.error, "TP_PUSH in the first cycle after the network clock's reset");
    wait_cycles(1);
    check(plan_count == 1, "only the last push lands");
    plan_count = 0;
    plan_entries.delete();
    finish_test("time-plan push during a network-clock reset", start_errors);

    // Illegal accesses
    start_errors = errors;
    results.delete();
    queue_read(DETECT, 3'b001);
    queue_write(DETECT, 32'h11, 3'b000);
    queue_read(12'h022);
    queue_write(12'h025, 32'h0);
    queue_read(12'h01C);
    queue_write(12'h028, 32'h0);
    queue_read(12'h090);
    queue_write(12'hFFC, 32'h0);
    queue_read(DETECT, 3'b011);
    run_transfers();
    foreach (results[n]) begin
      expect_error(results[n], $sformatf("illegal access %0d", n));
      check(results[n].cycles == 2, $sformatf("illegal access %0d took %0d cycles", n, results[n].cycles));
    end
    expect_read(DETECT, 32'h5A, "DETECT after illegal writes");
    finish_test("illegal accesses", start_errors);

    // Idle and busy transfers, and transfers to other slaves
    start_errors = errors;
    config_seen.delete();
    next_edge();
    hsel <= 1'b1;
    htrans <= 2'b01;
    hwrite <= 1'b1;
    haddr <= DETECT;
    next_edge();
    hsel <= 1'b0;
    htrans <= 2'b10;
    next_edge();
    hwdata <= 32'h77;
    idle_bus();
    next_edge();
    check(hreadyout && !hresp, "idle and unselected transfers answered OKAY without wait");
    next_edge();
    expect_read(DETECT, 32'h5A, "DETECT after idle and unselected transfers");
    check(config_seen.size() == 0, "idle or unselected transfer posted");
    finish_test("idle, busy and unselected transfers", start_errors);

    // Configuration queue full: the whole code table back to back while the core drains nothing
    start_errors = errors;
    config_draining = 1'b0;
    config_seen.delete();
    results.delete();
    for (int c = 0; c < 16; c++) begin
      queue_write(CODE + 12'(4 * c), 32'h5EED_0000 + 32'(c));
    end
    queue_write(DETECT, 32'h33);
    drain_after = 30;
    run_transfers();
    foreach (results[n]) begin
      check(!results[n].error, "configuration write refused");
      if (n < 16) begin
        check(results[n].cycles == 1, $sformatf("write %0d waited %0d cycles with room in the queue", n,
                                                 results[n].cycles));
      end
    end
    check(results[16].cycles > 10, $sformatf("write into a full queue took %0d cycles", results[16].cycles));
    check(config_seen.size() == 17, "every configuration write posted once");
    expect_read(DETECT, 32'h33, "DETECT after stall");
    finish_test("configuration queue full", start_errors);

    // Soft reset and core reset do not touch the shadow or the configuration queue
    start_errors = errors;
    config_seen.delete();
    write_word(CTRL, 32'h0000_0001, result);
    check(soft_reset, "soft_reset set");
    core_in_reset = 1'b1;
    write_word(LOOP, 32'h0000_4321, result);
    check(!result.error && result.cycles == 1, "LOOP write during soft reset");
    check(config_seen.size() == 1 && config_seen[0] == {6'd9, 32'h4321}, "LOOP posted during soft reset");
    expect_read(CTRL, 32'h1, "CTRL");
    write_word(CTRL, 32'h0, result);
    core_in_reset = 1'b0;
    check(!soft_reset, "soft_reset cleared");
    expect_read(LOOP, 32'h4321, "LOOP after soft reset");
    expect_read(CODE + 12'h3C, 32'h5EED_000F, "CODE_HI[7] after soft reset");
    finish_test("soft reset keeps the shadow and posts", start_errors);

    // hresetn during a stalled configuration write: the write is abandoned
    start_errors = errors;
    config_draining = 1'b0;
    config_count = 16;
    config_seen.delete();
    next_edge();
    put_address('{write: 1'b1, address: LOOP, size: 3'b010, data: 32'h1111});
    next_edge();
    hwdata <= 32'h1111;
    idle_bus();
    wait_cycles(3);
    check(!hreadyout, "write into a full queue not stalled");
    hresetn <= 1'b0;
    config_count = 0;
    idle_bus();
    wait_cycles(3);
    config_draining = 1'b1;
    hresetn <= 1'b1;
    wait_cycles(4);
    check(config_seen.size() == 0, "abandoned configuration write posted");
    expect_read(LOOP, 32'h7482, "LOOP after hresetn");
    finish_test("hresetn during a stalled write", start_errors);

    // hresetn while hclk is stopped, during a stalled write: dropped although no edge saw the reset
    start_errors = errors;
    config_draining = 1'b0;
    config_count = 16;
    config_seen.delete();
    next_edge();
    put_address('{write: 1'b1, address: LOOP, size: 3'b010, data: 32'h2222});
    next_edge();
    hwdata <= 32'h2222;
    idle_bus();
    wait_cycles(2);
    check(!hreadyout, "write into a full queue not stalled");
    clock_on = 1'b0;
    #50ns;
    hresetn = 1'b0;
    config_count = 0;
    config_draining = 1'b1;
    #50ns;
    hresetn = 1'b1;
    #30ns;
    clock_on = 1'b1;
    wait_cycles(6);
    check(config_seen.size() == 0, "write carried out after a reset with hclk stopped");
    expect_read(LOOP, 32'h7482, "LOOP after a reset with hclk stopped");
    finish_test("hresetn with hclk stopped during a stalled write", start_errors);

    // hresetn during the wait state of a TP_PUSH
    start_errors = errors;
    plan_count = 0;
    plan_entries.delete();
    next_edge();
    put_address('{write: 1'b1, address: TP_PUSH, size: 3'b010, data: 32'h2});
    next_edge();
    hwdata <= 32'h2;
    idle_bus();
    #1ns;
    hresetn <= 1'b0;
    wait_cycles(3);
    hresetn <= 1'b1;
    wait_cycles(4);
    check(plan_count == 0, "abandoned TP_PUSH pushed");
    finish_test("hresetn during a TP_PUSH", start_errors);

    // Access in the first cycle after hresetn: stalled until the synchronized reset releases, then carried out
    start_errors = errors;
    config_seen.delete();
    hresetn <= 1'b0;
    idle_bus();
    wait_cycles(3);
    hresetn <= 1'b1;
    results.delete();
    queue_write(DETECT, 32'h0000_0099);
    queue_read(DETECT);
    queue_read(LOOP);
    run_transfers();
    check(results.size() == 3, "transfers after hresetn");
    if (results.size() == 3) begin
      check(!results[0].error && results[0].cycles >= 2, $sformatf("first write took %0d cycles",
                                                                    results[0].cycles));
      check(!results[1].error && results[1].data == 32'h99, "read-back of the first write");
      check(!results[2].error && results[2].data == 32'h7482, "LOOP reset value");
    end
    check(config_seen.size() == 1 && config_seen[0] == {6'd8, 32'h99}, "first write posted once");
    finish_test("access in the first cycle after hresetn", start_errors);

    // Access in the second cycle after hresetn and a read in the first
    start_errors = errors;
    hresetn <= 1'b0;
    wait_cycles(3);
    hresetn <= 1'b1;
    results.delete();
    queue_read(TP_LEADS);
    queue_write(TP_TICK, 32'h0000_0042);
    queue_read(TP_TICK);
    run_transfers();
    check(results.size() == 3 && results[0].data == 32'h0080_0100 && results[2].data == 32'h42,
          "reads around the release");
    finish_test("accesses across the reset release", start_errors);

    // Time-plan push right after hresetn while the queue's write half is still in reset
    start_errors = errors;
    plan_count = 0;
    plan_entries.delete();
    hresetn <= 1'b0;
    tp_in_reset = 1'b1;
    wait_cycles(3);
    hresetn <= 1'b1;
    results.delete();
    queue_write(TP_PUSH, 32'h0000_0004);
    queue_reset_after = 5;
    run_transfers();
    expect_error(results[0], "TP_PUSH while the queue's write half is in reset");
    write_word(TP_PUSH, 32'h0000_0004, result);
    check(!result.error, "TP_PUSH once the queue is out of reset");
    wait_cycles(1);
    check(plan_count == 1, "one entry after the queue's reset");
    finish_test("time-plan push after hresetn", start_errors);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
