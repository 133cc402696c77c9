// Unit testbench of search_engine, search_grid and peak_picker against the reference model
`timescale 1ns / 1ps

module search_engine_tb #(
  parameter int CORRELATORS = 12
);

  localparam int SEGMENT = 640;
  localparam int ENERGIES = 1024;
  localparam int HEADER_WORDS = 8;
  localparam int PICK_WORDS = 8;
  localparam int RECORD_WORDS = HEADER_WORDS + SEGMENT + ENERGIES + PICK_WORDS;
  localparam int MAX_SCENES = 8;
  localparam int RING_WORDS = 3072;
  localparam int RING_SAMPLES = 6144;
  localparam int PASSES = (128 + CORRELATORS - 1) / CORRELATORS;
  localparam int LAST_PASS_PHASES = 128 - (PASSES - 1) * CORRELATORS;
  localparam int SEARCH_CYCLES = 2 * PASSES * 512;
  // preload, read and rotator pipeline, and the drain of the last pass
  localparam int TAIL_CYCLES = CORRELATORS + 16 + 8 * LAST_PASS_PHASES;
  localparam int ALL_WRITTEN = 0;

  logic [31:0] vectors [2 + MAX_SCENES * RECORD_WORDS];

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // Search engine
  logic        search_start = 1'b0;
  logic [12:0] win_addr = '0;
  logic [16:0] win_count = '0;
  logic [63:0] code = '0;
  logic [16:0] write_count = '0;
  logic        search_abort = 1'b0;
  logic        ring_rd_en;
  logic [11:0] ring_rd_addr;
  logic [31:0] ring_rd_data;
  logic        grid_wr_en;
  logic [8:0]  grid_wr_addr;
  logic [31:0] grid_wr_data;
  logic [31:0] grid_wr_mask;
  logic        search_busy;
  logic        search_waiting;
  logic        search_done;

  search_engine #(
    .CORRELATORS (CORRELATORS)
  ) u_search_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (search_start),
    .win_addr     (win_addr),
    .win_count    (win_count),
    .code         (code),
    .write_count  (write_count),
    .abort        (search_abort),
    .test_enable  (1'b0),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .grid_wr_en   (grid_wr_en),
    .grid_wr_addr (grid_wr_addr),
    .grid_wr_data (grid_wr_data),
    .grid_wr_mask (grid_wr_mask),
    .busy         (search_busy),
    .waiting      (search_waiting),
    .done         (search_done)
  );

  // Grid and peak picker
  logic        grid_sel = 1'b0;
  logic        grid_rd_en;
  logic [8:0]  grid_rd_addr;
  logic [31:0] grid_rd_data;
  logic        peak_start = 1'b0;
  logic [7:0]  threshold = '0;
  logic        peak_abort = 1'b0;
  logic        peak_busy;
  logic        peak_done;
  logic        detected;
  logic [2:0]  peak_bin;
  logic [6:0]  peak_phase;
  logic [15:0] freq_seed;
  logic [17:0] tau_seed;

  search_grid u_search_grid (
    .clk     (clk),
    .sel     (grid_sel),
    .wr_en   (grid_wr_en),
    .wr_addr (grid_wr_addr),
    .wr_data (grid_wr_data),
    .wr_mask (grid_wr_mask),
    .rd_en   (grid_rd_en),
    .rd_addr (grid_rd_addr),
    .rd_data (grid_rd_data)
  );

  peak_picker u_peak_picker (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (peak_start),
    .threshold    (threshold),
    .abort        (peak_abort),
    .grid_rd_en   (grid_rd_en),
    .grid_rd_addr (grid_rd_addr),
    .grid_rd_data (grid_rd_data),
    .busy         (peak_busy),
    .done         (peak_done),
    .detected     (detected),
    .peak_bin     (peak_bin),
    .peak_phase   (peak_phase),
    .freq_seed    (freq_seed),
    .tau_seed     (tau_seed)
  );

  // Ring with the two-cycle read latency. Outside the data cycle the read register holds
  // noise, so a sample taken a cycle early or late shows up as a wrong energy.
  logic [31:0] ring [RING_WORDS];
  logic        ring_pending = 1'b0;
  logic        ring_captured = 1'b0;
  logic [11:0] ring_addr_held;
  logic [31:0] ring_capture;

  always @(posedge clk) begin
    ring_pending <= ring_rd_en;
    ring_addr_held <= ring_rd_addr;
    ring_captured <= ring_pending;
    ring_capture <= ring[ring_addr_held];
    if (ring_captured) begin
      ring_rd_data <= ring_capture;
    end else begin
      ring_rd_data <= $urandom();
    end
  end

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic int word(input int scene, input int offset);
    return int'(vectors[2 + scene * RECORD_WORDS + offset]);
  endfunction

  // Ring reads must stay inside the window and behind the writer
  int read_errors = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (rst_n && ring_rd_en) begin
      int relative;
      logic [16:0] ahead;
      relative = (2 * int'(ring_rd_addr) - int'(win_addr) + RING_SAMPLES) % RING_SAMPLES;
      if (relative == RING_SAMPLES - 1) begin
        relative = -1;
      end
      ahead = write_count - (win_count + 17'(relative));
      reads++;
      if (relative > SEGMENT - 2 || ahead[16] || ahead < 17'd2) begin
        read_errors++;
        if (read_errors <= 5) begin
          $display("FAIL ring read of word %0d, %0d samples into the window, %0d written past it",
                   ring_rd_addr, relative, $signed(ahead));
        end
      end
    end
  end

  // Energies as written to the grid
  logic [15:0] written_energy [ENERGIES];
  int          written_times [ENERGIES];
  int          write_errors = 0;
  int          writes = 0;

  always @(posedge clk) begin
    if (rst_n && grid_wr_en) begin
      int energy_index;
      logic odd;
      odd = grid_wr_mask == 32'hFFFF_0000;
      energy_index = 128 * int'(grid_wr_addr[8:6]) + 2 * int'(grid_wr_addr[5:0]) + int'(odd);
      writes++;
      if (!(odd || grid_wr_mask == 32'h0000_FFFF) || grid_wr_data[31:16] != grid_wr_data[15:0]) begin
        write_errors++;
      end
      written_energy[energy_index] = grid_wr_data[15:0];
      written_times[energy_index]++;
    end
  end

  int waiting_cycles = 0;

  always @(posedge clk) begin
    if (search_waiting) begin
      waiting_cycles++;
    end
  end

  task automatic clear_records();
    for (int e = 0; e < ENERGIES; e++) begin
      written_times[e] = 0;
      written_energy[e] = '0;
    end
    writes = 0;
    write_errors = 0;
    reads = 0;
    read_errors = 0;
    waiting_cycles = 0;
  endtask

  // Scene set-up: the ring gets noise, then the window's 640 samples from the ring address of W
  task automatic load_scene(input int scene);
    for (int w = 0; w < RING_WORDS; w++) begin
      ring[w] = $urandom();
    end
    win_count = 17'(word(scene, 0));
    win_addr = 13'(word(scene, 1));
    code = {32'(word(scene, 3)), 32'(word(scene, 2))};
    threshold = 8'(word(scene, 4));
    for (int n = 0; n < SEGMENT; n++) begin
      int address;
      address = (int'(win_addr) + n) % RING_SAMPLES;
      if (address % 2 == 1) begin
        ring[address / 2][31:16] = 16'(word(scene, HEADER_WORDS + n));
      end else begin
        ring[address / 2][15:0] = 16'(word(scene, HEADER_WORDS + n));
      end
    end
  endtask

  task automatic pulse_search_start();
    @(negedge clk);
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
  endtask

  // The write count is in whole words, so it is even. The stalled writer starts with nothing of
  // the window written and then adds a word every seven cycles, slower than a pass reads.
  function automatic logic [16:0] window_written();
    return (win_count + 17'(SEGMENT) + 17'd1) & ~17'd1;
  endfunction

  task automatic feed_writer(input int mode);
    if (mode == ALL_WRITTEN) begin
      write_count = window_written();
    end else begin
      write_count = win_count & ~17'd1;
      repeat (40) @(negedge clk);
      while (write_count != window_written()) begin
        repeat (7) @(negedge clk);
        write_count = write_count + 17'd2;
      end
    end
  endtask

  task automatic abort_search_midway(input int scene);
    int writes_after;
    load_scene(scene);
    write_count = window_written();
    pulse_search_start();
    repeat (1500 + 37 * scene) @(negedge clk);
    search_abort = 1'b1;
    @(negedge clk);
    search_abort = 1'b0;
    check(!search_busy && !ring_rd_en && !grid_wr_en, $sformatf("scene %0d: search idle after abort", scene));
    writes_after = writes;
    repeat (600) @(negedge clk);
    check(writes == writes_after && !search_busy, $sformatf("scene %0d: nothing written after abort", scene));
  endtask

  task automatic run_search(input int scene);
    int mode;
    int cycles;
    int timeout;
    mode = word(scene, 5);
    load_scene(scene);
    clear_records();
    grid_sel = !grid_sel;
    write_count = win_count & ~17'd1;
    pulse_search_start();
    cycles = 1;
    check(search_busy, $sformatf("scene %0d: busy after start", scene));
    fork
      feed_writer(mode);
    join_none
    timeout = 40 * SEARCH_CYCLES;
    while (!search_done && timeout > 0) begin
      @(negedge clk);
      cycles++;
      timeout--;
    end
    check(search_done, $sformatf("scene %0d: search done", scene));
    wait fork;
    @(negedge clk);
    check(!search_done && !search_busy, $sformatf("scene %0d: done is one pulse and busy falls", scene));
    $display("scene %0d: search took %0d cycles, %0d of them waiting, %0d ring reads", scene, cycles, waiting_cycles, reads);

    check(read_errors == 0, $sformatf("scene %0d: ring reads inside the window and behind the writer", scene));
    check(reads == SEARCH_CYCLES, $sformatf("scene %0d: one ring read per sample (%0d)", scene, reads));
    if (mode == ALL_WRITTEN) begin
      check(cycles <= SEARCH_CYCLES + TAIL_CYCLES && waiting_cycles == 0,
            $sformatf("scene %0d: %0d cycles within %0d with no wait", scene, cycles, SEARCH_CYCLES + TAIL_CYCLES));
    end else begin
      check(waiting_cycles > 0, $sformatf("scene %0d: waits for the writer", scene));
    end
    check(writes == ENERGIES && write_errors == 0, $sformatf("scene %0d: 1,024 grid writes with a valid mask (%0d)", scene, writes));
    begin
      int wrong;
      int once;
      wrong = 0;
      once = 0;
      for (int e = 0; e < ENERGIES; e++) begin
        int expected;
        expected = word(scene, HEADER_WORDS + SEGMENT + e);
        if (written_times[e] == 1) begin
          once++;
        end
        if (int'(written_energy[e]) != expected) begin
          wrong++;
          if (wrong <= 5) begin
            $display("FAIL scene %0d energy (%0d, %0d): %0d, model %0d", scene, e / 128, e % 128, written_energy[e], expected);
          end
        end
      end
      check(once == ENERGIES, $sformatf("scene %0d: every energy written once", scene));
      check(wrong == 0, $sformatf("scene %0d: energies equal the model's (%0d differ)", scene, wrong));
    end
  endtask

  task automatic run_peak(input int scene);
    int timeout;
    int cycles;
    int offset;
    offset = HEADER_WORDS + SEGMENT + ENERGIES;
    @(negedge clk);
    peak_start = 1'b1;
    @(negedge clk);
    peak_start = 1'b0;
    cycles = 1;
    timeout = 2000;
    while (!peak_done && timeout > 0) begin
      @(negedge clk);
      cycles++;
      timeout--;
    end
    check(peak_done, $sformatf("scene %0d: peak picker done", scene));
    $display("scene %0d: peak picker took %0d cycles: detected %0d, bin %0d, phase %0d, f0 %0d, tau0 %0d",
             scene, cycles, detected, peak_bin, peak_phase, $signed(freq_seed), $signed(tau_seed));
    check(detected == 1'(word(scene, offset)), $sformatf("scene %0d: detected", scene));
    check(peak_bin == 3'(word(scene, offset + 1)) && peak_phase == 7'(word(scene, offset + 2)),
          $sformatf("scene %0d: peak bin and phase (model %0d, %0d)", scene, word(scene, offset + 1), word(scene, offset + 2)));
    check(freq_seed == 16'(word(scene, offset + 3)), $sformatf("scene %0d: frequency seed", scene));
    check(tau_seed == 18'(word(scene, offset + 4)), $sformatf("scene %0d: timing seed", scene));
    @(negedge clk);
    check(!peak_done && !peak_busy, $sformatf("scene %0d: peak done is one pulse", scene));
  endtask

  task automatic abort_peak();
    @(negedge clk);
    peak_start = 1'b1;
    @(negedge clk);
    peak_start = 1'b0;
    repeat (200) @(negedge clk);
    peak_abort = 1'b1;
    @(negedge clk);
    peak_abort = 1'b0;
    repeat (2) @(negedge clk);
    check(!peak_busy && !grid_rd_en, "peak picker idle after abort");
  endtask

  initial begin
    string path;
    int scenes;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/unit_search_%0d.hex", CORRELATORS);
    end
    for (int i = 0; i < $size(vectors); i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    scenes = int'(vectors[1]);
    check(int'(vectors[0]) == CORRELATORS && scenes > 0 && scenes <= MAX_SCENES,
          $sformatf("%s holds scenes for %0d correlators", path, CORRELATORS));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(!search_busy && !ring_rd_en && !grid_wr_en && !peak_busy, "idle after reset");

    for (int scene = 0; scene < scenes && scenes <= MAX_SCENES; scene++) begin
      if (scene == 1) begin
        abort_search_midway(scene);
      end
      run_search(scene);
      if (scene == 2) begin
        abort_peak();
      end
      run_peak(scene);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
