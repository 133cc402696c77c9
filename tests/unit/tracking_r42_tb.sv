// Tracking unit testbench of release 4.2: release 4.1's bench on release 4.2's vectors
`timescale 1ns/1ps

module tracking_r42_tb;

  localparam int HEADER = 14;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_STEPS = 4096;
  localparam int MAX_CYCLES = 400000;
  localparam int RING_WORDS = 3072;
  localparam int LOOP_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // DUT
  logic        start = 1'b0;
  logic [12:0] start_addr = '0;
  logic [16:0] start_count = '0;
  logic [63:0] code = '0;
  logic [4:0]  nsym = '0;
  logic [15:0] freq_seed = '0;
  logic [17:0] tau_seed = '0;
  logic [2:0]  gain_shift = '0;
  logic [3:0]  kp = '0;
  logic [3:0]  kf = '0;
  logic [3:0]  kt = '0;
  logic [3:0]  shift = '0;
  logic [16:0] write_count = '0;
  logic        abort = 1'b0;
  logic        ring_rd_en;
  logic [11:0] ring_rd_addr;
  logic [31:0] ring_rd_data;
  logic        sym_valid;
  logic [15:0] sym_data;
  logic        sym_last;
  logic        sym_ready = 1'b1;
  logic        preamble_done;
  logic [15:0] freq_out;
  logic [4:0]  adj_out;
  logic [16:0] position;
  logic        busy;
  logic        waiting;
  logic        reads_done;
  logic        done;

  tracking dut (.*);

  // Vectors
  logic [31:0] vectors [MAX_WORDS];
  int          samples;
  int          first;
  int          base_count;
  int          base_addr;
  int          steps;
  int          updates;
  int          symbol_base;
  int          trace_base;
  int          update_base;
  logic [15:0] freq_header;
  logic [4:0]  adj_header;

  string vector_file;
  string mode;
  int    seed;
  int    failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 10) begin
      $display("ERROR %s", text);
    end
  endfunction

  // Ring with the two-cycle read latency of the real one
  logic [31:0] ring [RING_WORDS];
  logic [31:0] macro_out;
  logic [31:0] capture;
  int          words_written = 0;
  bit          writer_on = 1'b0;
  bit          writer_free = 1'b1;
  bit          writer_tight = 1'b0;
  int          pause = 0;

  always @(posedge clk) begin
    if (ring_rd_en) begin
      if (ring_rd_addr >= 12'(RING_WORDS)) begin
        fail($sformatf("ring read at word %0d", ring_rd_addr));
      end
      macro_out <= ring[ring_rd_addr];
    end
    capture <= macro_out;
    ring_rd_data <= capture;
  end

  function automatic logic [31:0] stream_word(int word);
    return {vectors[HEADER + 2 * word + 1][15:0], vectors[HEADER + 2 * word][15:0]};
  endfunction

  // Nonblocking at the clock, like the registers of the real writer
  task automatic write_word();
    ring[(base_addr / 2 + words_written) % RING_WORDS] <= stream_word(words_written);
    words_written++;
    write_count <= 17'(base_count + 2 * words_written);
  endtask

  task automatic preload_word();
    ring[(base_addr / 2 + words_written) % RING_WORDS] = stream_word(words_written);
    words_written++;
    write_count = 17'(base_count + 2 * words_written);
  endtask

  // Writer: all at once, slower than tracking with random pauses, or one word
  // each time tracking waits, so that every step meets the writer's edge
  always @(posedge clk) begin
    if (writer_on && words_written < samples / 2) begin
      if (writer_free) begin
        write_word();
      end else if (writer_tight) begin
        if (waiting) begin
          write_word();
        end
      end else if (pause > 0) begin
        pause--;
      end else if ($urandom_range(999) < 4) begin
        pause = $urandom_range(400, 60);
      end else if ($urandom_range(99) < 45) begin
        write_word();
      end
    end
  end

  // Decoder side: always ready, or random with long holds. The first symbol is
  // held until tracking is seen stalled behind it.
  int hold = 0;
  bit stalled_once = 1'b0;

  always @(posedge clk) begin
    if (!writer_free) begin
      if (dut.active && dut.sample_written && !dut.symbol_slot) begin
        stalled_once = 1'b1;
      end
      if (!stalled_once && sym_valid) begin
        sym_ready <= 1'b0;
      end else if (hold > 0) begin
        hold--;
        sym_ready <= 1'b0;
      end else if ($urandom_range(999) < 10) begin
        hold = $urandom_range(300, 20);
        sym_ready <= 1'b0;
      end else begin
        sym_ready <= $urandom_range(3) != 0;
      end
    end
  end

  // Cycle count, reads and blocked cycles
  int cycle = 0;
  int read_cycle [MAX_STEPS];
  int blocked_before [MAX_CYCLES];
  int reads = 0;
  int blocked_sample = 0;
  int blocked_symbol = 0;

  always @(posedge clk) begin
    if (cycle < MAX_CYCLES - 1) begin
      blocked_before[cycle + 1] = blocked_before[cycle];
      if (dut.active && dut.lead_valid && !dut.steps_issued && (!dut.sample_written || !dut.symbol_slot)) begin
        blocked_before[cycle + 1]++;
        if (!dut.sample_written) begin
          blocked_sample++;
        end else begin
          blocked_symbol++;
        end
      end
    end
    cycle <= cycle + 1;
  end

  // Every read: the step's NCO phase, adj and address against the model's trace
  always @(posedge clk) begin
    if (ring_rd_en && rst_n) begin
      logic signed [4:0] adj;
      logic [15:0]       theta;
      int                sample;
      int                address;
      adj = vectors[trace_base + reads][20:16];
      theta = vectors[trace_base + reads][15:0];
      sample = first + reads + int'(adj);
      address = (base_addr + sample) % (2 * RING_WORDS);
      if (reads >= steps) begin
        fail($sformatf("read beyond the last step (%0d)", reads));
      end else begin
        if (dut.theta !== theta) begin
          fail($sformatf("step %0d: theta %0d, model %0d", reads, dut.theta, theta));
        end
        if (ring_rd_addr !== 12'(address / 2) || dut.issue_half !== address[0]) begin
          fail($sformatf("step %0d: sample address %0d, model %0d (adj %0d)", reads,
                         {ring_rd_addr, dut.issue_half}, address, adj));
        end
        if (position !== 17'(base_count + sample)) begin
          fail($sformatf("step %0d: position %0d, model %0d", reads, position, 17'(base_count + sample)));
        end
        if ($signed(17'(write_count - position)) < 1) begin
          fail($sformatf("step %0d reads sample %0d, written up to %0d", reads, position, write_count));
        end
        read_cycle[reads] = cycle;
      end
      reads++;
    end
  end

  // Loop filter: the error register and, exactly one cycle later, f and dtheta
  int          update_index = 0;
  logic [15:0] model_error;
  logic [15:0] model_freq;
  logic [15:0] model_dtheta;

  always_comb begin
    model_error = vectors[update_base + 2 * update_index][31:16];
    model_freq = vectors[update_base + 2 * update_index][15:0];
    model_dtheta = vectors[update_base + 2 * update_index + 1][15:0];
  end

  always @(posedge clk) begin
    if (start) begin
      update_index <= 0;
    end else if (dut.u_carrier_loop.error_valid && !abort) begin
      update_index <= update_index + 1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || abort || start)
    dut.u_carrier_loop.error_valid |-> dut.u_carrier_loop.error == model_error)
    else fail($sformatf("update %0d: error %0d, model %0d", update_index,
                        $signed(dut.u_carrier_loop.error), $signed(model_error)));

  assert property (@(posedge clk) disable iff (!rst_n || abort || start)
    dut.u_carrier_loop.error_valid |=> dut.u_carrier_loop.freq == $past(model_freq)
                                       && dut.u_carrier_loop.dtheta == $past(model_dtheta))
    else fail($sformatf("update %0d: filter result not there one cycle after the error", update_index - 1));

  assert property (@(posedge clk) disable iff (!rst_n || start)
    !dut.u_carrier_loop.error_valid |=> $stable(dut.u_carrier_loop.freq))
    else fail("f changed without an update");

  // Decoder side beats and header fields
  int symbols_seen = 0;
  int headers_seen = 0;
  int dones_seen = 0;
  int start_cycle = 0;
  int done_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && sym_valid && sym_ready) begin
      if (symbols_seen >= int'(nsym)) begin
        fail($sformatf("extra symbol %04x", sym_data));
      end else begin
        if (sym_data !== vectors[symbol_base + symbols_seen][15:0]) begin
          fail($sformatf("symbol %0d: %04x, model %04x", symbols_seen, sym_data,
                         vectors[symbol_base + symbols_seen][15:0]));
        end
        if (sym_last !== (symbols_seen == int'(nsym) - 1)) begin
          fail($sformatf("symbol %0d: sym_last %0b", symbols_seen, sym_last));
        end
      end
      symbols_seen++;
    end
    if (rst_n && preamble_done) begin
      headers_seen++;
      if (freq_out !== freq_header || adj_out !== adj_header) begin
        fail($sformatf("header fields f %0d adj %0d, model f %0d adj %0d", $signed(freq_out), $signed(adj_out),
                       $signed(freq_header), $signed(adj_header)));
      end
    end
    if (rst_n && start) begin
      start_cycle = cycle;
    end
    if (rst_n && done) begin
      dones_seen++;
      done_cycle = cycle;
      if (symbols_seen != int'(nsym) || headers_seen != 1 || sym_valid) begin
        fail($sformatf("done after %0d symbols and %0d headers", symbols_seen, headers_seen));
      end
    end
  end

  // Start pulse and counts
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic clear_counts();
    reads = 0;
    symbols_seen = 0;
    headers_seen = 0;
    dones_seen = 0;
  endtask

  // Loop delay from the read of step 32s + 31 to the NCO phase of step 32s + 39
  int latency_max = 0;
  int latency_measured = 0;

  task automatic measure_loop();
    for (int s = 0; 32 * s + 39 < steps; s++) begin
      int read;
      int applied;
      read = read_cycle[32 * s + 31];
      applied = read_cycle[32 * s + 39] - 1;
      if (blocked_before[applied] == blocked_before[read]) begin
        latency_measured++;
        if (applied - read > latency_max) begin
          latency_max = applied - read;
        end
        if (applied - read > LOOP_LIMIT) begin
          fail($sformatf("segment %0d: NCO phase applied %0d cycles after the read", s, applied - read));
        end
      end
    end
  endtask

  initial begin
    int timeout;
    int abort_after;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "free";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(vector_file, vectors);

    samples = int'(vectors[0]);
    first = int'(vectors[1]);
    base_count = int'(vectors[2]);
    base_addr = int'(vectors[3]);
    code = {vectors[5], vectors[4]};
    nsym = vectors[6][4:0];
    freq_seed = vectors[7][15:0];
    tau_seed = vectors[8][17:0];
    {shift, kt, kf, kp} = vectors[9][15:0];
    gain_shift = vectors[9][18:16];
    freq_header = vectors[10][15:0];
    adj_header = vectors[11][4:0];
    steps = int'(vectors[12]);
    updates = int'(vectors[13]);
    symbol_base = HEADER + samples;
    trace_base = symbol_base + int'(nsym);
    update_base = trace_base + steps;
    if (samples == 0 || samples % 2 != 0 || steps != 512 + 128 * int'(nsym) || updates != steps / 32
        || update_base + 2 * updates > MAX_WORDS || vectors[update_base + 2 * updates - 1] === 'x) begin
      $fatal(1, "%s: malformed vectors", vector_file);
    end

    start_count = 17'(base_count + first);
    start_addr = 13'((base_addr + first) % (2 * RING_WORDS));
    writer_free = mode == "free";
    writer_tight = mode == "tight";
    write_count = 17'(base_count);

    // Stalled runs begin with the writer just short of the burst.
    if (writer_free) begin
      while (words_written < samples / 2) begin
        preload_word();
      end
    end else begin
      while (2 * words_written < first - 4) begin
        preload_word();
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    writer_on = 1'b1;

    // An aborted first attempt must leave no trace in the second.
    if (mode == "abort") begin
      clear_counts();
      pulse_start();
      abort_after = $urandom_range(3000, 200);
      repeat (abort_after) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      if (busy || sym_valid || ring_rd_en || done) begin
        fail("still active after abort");
      end
      repeat ($urandom_range(6)) @(negedge clk);
    end

    clear_counts();
    pulse_start();
    timeout = 0;
    while (dones_seen == 0 && timeout < MAX_CYCLES - 2000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (50) @(negedge clk);

    if (dones_seen != 1) begin
      fail($sformatf("%0d done pulses, %0d of %0d steps read, %0d of %0d symbols", dones_seen, reads, steps,
                     symbols_seen, nsym));
    end
    if (busy) begin
      fail("busy after done");
    end
    if (reads != steps) begin
      fail($sformatf("%0d reads for %0d steps", reads, steps));
    end
    if (!writer_free && blocked_sample == 0) begin
      fail("no stall on an unwritten sample");
    end
    if (!writer_free && nsym > 1 && blocked_symbol == 0) begin
      fail("no stall on symbol back-pressure");
    end
    measure_loop();
    if (writer_free && latency_measured != steps / 32 - 1) begin
      fail($sformatf("loop delay measured on %0d of %0d segments", latency_measured, steps / 32 - 1));
    end

    $display("%s %s: %0d steps and %0d symbols in %0d cycles, %0d stalled on samples and %0d on symbols",
             vector_file, mode, reads, symbols_seen, done_cycle - start_cycle, blocked_sample, blocked_symbol);
    $display("loop delay measured on %0d of %0d segments, at most %0d cycles", latency_measured, steps / 32 - 1,
             latency_max);
    if (latency_measured > 0) begin
      $display("FIGURE carrier_loop_cycles %0d", latency_max);
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
