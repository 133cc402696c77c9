// Unit testbench of async_fifo: random clocks, stops and resets of either side in mid-traffic
`timescale 1ns/1ps

module async_fifo_tb;

  parameter int WIDTH      = 40;
  parameter int DEPTH_LOG2 = 2;

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  // Clocks, stopped and restarted at random
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic write_clock_on = 1'b1;
  logic read_clock_on = 1'b1;
  int   write_half_min = 3000;
  int   write_half_max = 9000;
  int   read_half_min = 3000;
  int   read_half_max = 9000;

  initial begin
    forever begin
      #($urandom_range(write_half_max, write_half_min) * 1ps);
      if (write_clock_on) begin
        wr_clk = ~wr_clk;
      end
    end
  end

  initial begin
    forever begin
      #($urandom_range(read_half_max, read_half_min) * 1ps);
      if (read_clock_on) begin
        rd_clk = ~rd_clk;
      end
    end
  end

  // Resets as at the top level: either side's raw reset clears both halves, each released on its own clock
  logic write_domain_rst_n = 1'b0;
  logic read_domain_rst_n = 1'b0;
  logic crossing_rst_n;
  logic wr_rst_n;
  logic rd_rst_n;

  assign crossing_rst_n = write_domain_rst_n & read_domain_rst_n;

  reset_sync u_write_reset (
    .clk       (wr_clk),
    .rst_n_in  (crossing_rst_n),
    .test_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (rd_clk),
    .rst_n_in  (crossing_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  // Unit under test
  logic                wr_en = 1'b0;
  logic [WIDTH-1:0]    wr_data = '0;
  logic                wr_full;
  logic [DEPTH_LOG2:0] wr_free;
  logic [DEPTH_LOG2:0] wr_ptr_gray;
  logic                rd_en = 1'b0;
  logic [WIDTH-1:0]    rd_data;
  logic                rd_empty;
  logic [DEPTH_LOG2:0] rd_ptr_gray;

  async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_async_fifo (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .wr_free     (wr_free),
    .wr_ptr_gray (wr_ptr_gray),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_empty    (rd_empty),
    .rd_ptr_gray (rd_ptr_gray)
  );

  // Scoreboard
  // Every accepted word is queued here and must come out once, whole and in order. A reset of either side drops
  // what is queued, so nothing written before it may appear afterwards.
  logic [WIDTH-1:0] expected [$];
  int unsigned      next_id = 1;
  int               errors = 0;
  int               words_read = 0;
  int               words_written = 0;
  int               resets = 0;
  int               write_rate = 50;
  int               read_rate = 50;
  bit               inject_fault = 1'b0;
  bit               write_gray_reset = 1'b0;
  bit               read_gray_reset = 1'b0;

  function automatic logic [WIDTH-1:0] word_for(input int unsigned id);
    logic [63:0] mixed;
    mixed = {id * 32'h9E37_79B9, id};
    return WIDTH'(mixed);
  endfunction

  function automatic int one_bits(input logic [PW-1:0] value);
    int count = 0;
    for (int i = 0; i < PW; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  always @(negedge crossing_rst_n) begin
    expected.delete();
    resets++;
    write_gray_reset = 1'b1;
    read_gray_reset = 1'b1;
  end

  // Writer
  logic [PW-1:0] last_write_gray = '0;

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_full != (wr_free == 0)) begin
        report_error("wr_full disagrees with wr_free");
      end
      if (int'(wr_free) > DEPTH - expected.size()) begin
        report_error($sformatf("wr_free %0d with %0d words queued", wr_free, expected.size()));
      end
      if (wr_en && !wr_full) begin
        expected.push_back(word_for(next_id));
        next_id++;
        words_written++;
      end
    end
    if (!write_gray_reset && one_bits(wr_ptr_gray ^ last_write_gray) > 1) begin
      report_error("write pointer changed more than one Gray bit");
    end
    last_write_gray = wr_ptr_gray;
    write_gray_reset = 1'b0;
    wr_en <= $urandom_range(99) < write_rate;
    wr_data <= word_for(next_id);
    if (inject_fault && words_written == 500) begin
      wr_data <= word_for(next_id) ^ WIDTH'(1);
    end
  end

  // Reader
  logic [PW-1:0] last_read_gray = '0;

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (!rd_empty && expected.size() == 0) begin
        report_error("reader sees a word that was never written or was cleared");
      end
      if (rd_en && !rd_empty) begin
        if (expected.size() == 0) begin
          report_error($sformatf("extra word %h", rd_data));
        end else begin
          if (rd_data !== expected[0]) begin
            report_error($sformatf("read %h, expected %h", rd_data, expected[0]));
          end
          void'(expected.pop_front());
        end
        words_read++;
      end
    end
    if (!read_gray_reset && one_bits(rd_ptr_gray ^ last_read_gray) > 1) begin
      report_error("read pointer changed more than one Gray bit");
    end
    last_read_gray = rd_ptr_gray;
    read_gray_reset = 1'b0;
    rd_en <= $urandom_range(99) < read_rate;
  end

  // Disturbances
  bit stop_clocks = 1'b0;
  bit reset_writer = 1'b0;
  bit reset_reader = 1'b0;

  initial begin
    forever begin
      #($urandom_range(4000, 200) * 1ns);
      if (stop_clocks) begin
        if ($urandom_range(1) != 0) begin
          write_clock_on = 1'b0;
          #($urandom_range(2000, 10) * 1ns);
          write_clock_on = 1'b1;
        end else begin
          read_clock_on = 1'b0;
          #($urandom_range(2000, 10) * 1ns);
          read_clock_on = 1'b1;
        end
      end
    end
  end

  initial begin
    forever begin
      #($urandom_range(6000, 300) * 1ns + $urandom_range(999) * 1ps);
      if (reset_writer) begin
        write_domain_rst_n = 1'b0;
        #($urandom_range(200, 20) * 1ns);
        write_domain_rst_n = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      #($urandom_range(6000, 300) * 1ns + $urandom_range(999) * 1ps);
      if (reset_reader) begin
        read_domain_rst_n = 1'b0;
        #($urandom_range(200, 20) * 1ns);
        read_domain_rst_n = 1'b1;
      end
    end
  end

  // Phases
  int passed = 0;
  int failed = 0;

  task automatic run_phase(input string name, input int cycles, input int minimum_words);
    int errors_before = errors;
    int read_before = words_read;
    int resets_before = resets;
    repeat (cycles) @(posedge rd_clk);
    if (errors == errors_before && words_read - read_before >= minimum_words) begin
      passed++;
      $display("PASS %s: %0d words read, %0d resets", name, words_read - read_before, resets - resets_before);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors, %0d words read", name, errors - errors_before, words_read - read_before);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    inject_fault = $test$plusargs("fault");
    #50ns;
    write_domain_rst_n = 1'b1;
    read_domain_rst_n = 1'b1;

    run_phase("steady traffic", 20000, 5000);

    write_half_min = 2000;
    write_half_max = 4000;
    read_half_min = 8000;
    read_half_max = 30000;
    write_rate = 90;
    read_rate = 90;
    run_phase("fast writer, slow reader", 10000, 3000);

    write_half_min = 8000;
    write_half_max = 30000;
    read_half_min = 2000;
    read_half_max = 4000;
    run_phase("slow writer, fast reader", 40000, 3000);

    write_half_min = 2000;
    write_half_max = 20000;
    read_half_min = 2000;
    read_half_max = 20000;
    write_rate = 60;
    read_rate = 60;
    stop_clocks = 1'b1;
    run_phase("clock stops", 30000, 3000);

    stop_clocks = 1'b0;
    reset_writer = 1'b1;
    run_phase("writer resets", 40000, 3000);

    reset_writer = 1'b0;
    reset_reader = 1'b1;
    run_phase("reader resets", 40000, 3000);

    reset_writer = 1'b1;
    stop_clocks = 1'b1;
    run_phase("resets and stops together", 60000, 3000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
