// Unit testbench of the search engine behind its datapath gate, with a writer-paced ring and aborts
`timescale 1ns / 1ps

module search_engine_gated_tb #(
  parameter int CORRELATORS = 8
);

  localparam int SEGMENT = 640;
  localparam int ENERGIES = 1024;
  localparam int HEADER_WORDS = 12;
  localparam int RECORD_WORDS = HEADER_WORDS + SEGMENT + ENERGIES;
  localparam int MAX_SCENES = 16;
  localparam int RING_WORDS = 3072;
  localparam int RING_SAMPLES = 6144;
  localparam int PASSES = (128 + CORRELATORS - 1) / CORRELATORS;
  localparam int SEARCH_READS = 2 * PASSES * 512;
  // open cycles allowed to an unpaced search
  localparam int OPEN_BOUND = SEARCH_READS + 92;
  localparam int ALL_WRITTEN = 0;
  localparam int NO_ABORT = 0;
  localparam int ON_SECTOR = 1;
  localparam int ON_ROTATE_ONLY = 2;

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

  // Ring with the two-cycle read latency. A window sample holds noise until the writer has
  // passed it, so a read ahead of the writer shows up as a wrong energy.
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

  function automatic string label(input int scene);
    logic [63:0] text;
    string name;
    text = {32'(word(scene, 8)), 32'(word(scene, 9))};
    name = "";
    for (int c = 7; c >= 0; c--) begin
      if (text[8 * c +: 8] != 8'h20) begin
        name = $sformatf("%s%c", name, text[8 * c +: 8]);
      end
    end
    return name;
  endfunction

  int compared = 0;

  // Search activity: ring reads, runs of reads, and the datapath gate's open cycles
  int  reads = 0;
  int  read_runs = 0;
  int  read_errors = 0;
  int  open_cycles = 0;
  int  idle_open_cycles = 0;
  int  first_read_cycle = 0;
  int  pass_zero_cycles = 0;
  int  cycle = 0;
  bit  in_search = 1'b0;
  bit  reading = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && u_search_engine.u_datapath_gate.enable) begin
      if (in_search) begin
        open_cycles++;
      end else begin
        idle_open_cycles++;
      end
    end
    if (rst_n && ring_rd_en) begin
      int relative;
      relative = (2 * int'(ring_rd_addr) - int'(win_addr) + RING_SAMPLES) % RING_SAMPLES;
      if (relative == RING_SAMPLES - 1) begin
        relative = -1;
      end
      if (relative > SEGMENT - 1) begin
        read_errors++;
        if (read_errors <= 5) begin
          $display("FAIL ring read of word %0d, %0d samples into the window", ring_rd_addr, relative);
        end
      end
      if (!reading) begin
        read_runs++;
      end
      reads++;
      if (reads == 1) begin
        first_read_cycle = cycle;
      end
      if (reads == 512) begin
        pass_zero_cycles = cycle - first_read_cycle + 1;
      end
    end
    reading = rst_n && ring_rd_en;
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

  task automatic clear_records();
    for (int e = 0; e < ENERGIES; e++) begin
      written_times[e] = 0;
      written_energy[e] = '0;
    end
    writes = 0;
    write_errors = 0;
    reads = 0;
    read_runs = 0;
    read_errors = 0;
    open_cycles = 0;
    pass_zero_cycles = 0;
  endtask

  // Writer
  bit writer_stop = 1'b0;
  bit writer_done = 1'b0;

  task automatic write_sample(input int scene, input int n);
    int address;
    address = (int'(win_addr) + n) % RING_SAMPLES;
    if (address % 2 == 1) begin
      ring[address / 2][31:16] = 16'(word(scene, HEADER_WORDS + n));
    end else begin
      ring[address / 2][15:0] = 16'(word(scene, HEADER_WORDS + n));
    end
    write_count = write_count + 17'd1;
  endtask

  // Each window sample carries the cycles to wait before the writer passes it; a zero joins it to
  // the step before, which is how whole words arrive.
  task automatic feed_writer(input int scene);
    for (int n = 0; n < SEGMENT && !writer_stop; n++) begin
      int delay;
      delay = word(scene, HEADER_WORDS + n) >>> 16;
      repeat (delay) @(negedge clk);
      if (!writer_stop) begin
        write_sample(scene, n);
      end
    end
    writer_done = 1'b1;
  endtask

  task automatic load_scene(input int scene);
    for (int w = 0; w < RING_WORDS; w++) begin
      ring[w] = $urandom();
    end
    win_count = 17'(word(scene, 0));
    win_addr = 13'(word(scene, 1));
    code = {32'(word(scene, 3)), 32'(word(scene, 2))};
    write_count = win_count;
    if (word(scene, 4) == ALL_WRITTEN) begin
      for (int n = 0; n < SEGMENT; n++) begin
        write_sample(scene, n);
      end
    end
  endtask

  task automatic pulse_search_start();
    @(negedge clk);
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
  endtask

  task automatic start_writer(input int scene);
    writer_stop = 1'b0;
    writer_done = word(scene, 4) == ALL_WRITTEN;
    if (!writer_done) begin
      fork
        feed_writer(scene);
      join_none
    end
  endtask

  function automatic string pacing(input int scene);
    return word(scene, 4) == ALL_WRITTEN ? "unpaced" : "writer-paced";
  endfunction

  task automatic report_activity(input int scene, input string outcome);
    string pass_zero;
    pass_zero = pass_zero_cycles > 0 ? $sformatf("pass 0 in %0d cycles", pass_zero_cycles) : "pass 0 unfinished";
    $display("scene %0d %s (%s), %s: %0d reads in %0d runs, %s, gate open %0d cycles, %0d over reads + runs",
             scene, label(scene), pacing(scene), outcome, reads, read_runs, pass_zero, open_cycles,
             open_cycles - reads - read_runs);
  endtask

  // An aborted search: abort once enough samples were read and the chosen stage holds a sample
  task automatic abort_search(input int scene);
    int writes_after;
    int on;
    int after;
    int timeout;
    on = word(scene, 6);
    after = word(scene, 5);
    load_scene(scene);
    clear_records();
    idle_open_cycles = 0;
    in_search = 1'b1;
    pulse_search_start();
    start_writer(scene);
    timeout = 40 * SEARCH_READS;
    while (timeout > 0) begin
      @(negedge clk);
      timeout--;
      if (reads >= after) begin
        if (on == ON_SECTOR && u_search_engine.sector_valid) begin
          break;
        end
        if (on == ON_ROTATE_ONLY && !u_search_engine.sector_valid && u_search_engine.rotate_valid) begin
          break;
        end
      end
    end
    check(timeout > 0, $sformatf("scene %0d %s: abort point reached", scene, label(scene)));
    search_abort = 1'b1;
    @(negedge clk);
    search_abort = 1'b0;
    in_search = 1'b0;
    writer_stop = 1'b1;
    check(!search_busy && !ring_rd_en && !grid_wr_en, $sformatf("scene %0d %s: idle after abort", scene, label(scene)));
    report_activity(scene, $sformatf("aborted in pass %0d", (reads - 1) / 512));
    if (u_search_engine.rotated_i[0] != '0 || u_search_engine.rotated_q[0] != '0) begin
      $display("scene %0d %s: rotation stage holds a sample after the abort", scene, label(scene));
    end else begin
      $display("scene %0d %s: rotation stage is zero after the abort", scene, label(scene));
    end
    writes_after = writes;
    repeat (600) @(negedge clk);
    wait (writer_done);
    check(writes == writes_after && !search_busy, $sformatf("scene %0d %s: nothing written after abort", scene, label(scene)));
    check(idle_open_cycles == 0, $sformatf("scene %0d %s: gate shut after abort (%0d open)", scene, label(scene), idle_open_cycles));
  endtask

  task automatic run_search(input int scene);
    int cycles;
    int timeout;
    string name;
    name = $sformatf("scene %0d %s", scene, label(scene));
    load_scene(scene);
    clear_records();
    idle_open_cycles = 0;
    in_search = 1'b1;
    pulse_search_start();
    cycles = 1;
    check(search_busy, $sformatf("%s: busy after start", name));
    start_writer(scene);
    timeout = 40 * SEARCH_READS;
    while (!search_done && timeout > 0) begin
      @(negedge clk);
      cycles++;
      timeout--;
    end
    check(search_done, $sformatf("%s: search done", name));
    in_search = 1'b0;
    writer_stop = 1'b1;
    wait (writer_done);
    @(negedge clk);
    check(!search_done && !search_busy, $sformatf("%s: done is one pulse and busy falls", name));
    $display("%s: search took %0d cycles", name, cycles);
    report_activity(scene, "complete");

    check(read_errors == 0, $sformatf("%s: ring reads inside the window", name));
    check(reads == SEARCH_READS, $sformatf("%s: one ring read per sample (%0d)", name, reads));
    if (word(scene, 4) == ALL_WRITTEN) begin
      check(read_runs == 1, $sformatf("%s: reads in one run (%0d)", name, read_runs));
      check(open_cycles <= OPEN_BOUND, $sformatf("%s: gate open %0d cycles, at most %0d", name, open_cycles, OPEN_BOUND));
    end else begin
      check(pass_zero_cycles > 512, $sformatf("%s: pass 0 waits for the writer (%0d cycles)", name, pass_zero_cycles));
    end
    check(writes == ENERGIES && write_errors == 0, $sformatf("%s: 1,024 grid writes with a valid mask (%0d)", name, writes));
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
            $display("FAIL %s energy (%0d, %0d): %0d, model %0d", name, e / 128, e % 128, written_energy[e], expected);
          end
        end
      end
      check(once == ENERGIES, $sformatf("%s: every energy written once", name));
      check(wrong == 0, $sformatf("%s: energies equal the model's (%0d of 1,024 differ)", name, wrong));
      compared += ENERGIES;
    end
    repeat (50) @(negedge clk);
    check(idle_open_cycles == 0, $sformatf("%s: gate shut while idle (%0d open)", name, idle_open_cycles));
  endtask

  initial begin
    string path;
    int scenes;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/unit_search_gated_%0d.hex", CORRELATORS);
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
    check(!search_busy && !ring_rd_en && !grid_wr_en, "idle after reset");

    for (int scene = 0; scene < scenes && scenes <= MAX_SCENES; scene++) begin
      if (word(scene, 6) != NO_ABORT) begin
        abort_search(scene);
      end else begin
        run_search(scene);
      end
    end

    $display("%0d energies compared", compared);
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
