// Unit testbench of the sample ring of three two-port 1024x32 banks, on the kit's macro model
`timescale 1ns / 1ps

module sample_ring_tb;

  localparam int WORDS = 3072;
  localparam int ROWS = 1024;
  localparam int BANKS = 3;

  // With the overrun guard of 64 samples a burst may still need a sample 6,079 samples behind the written count. Its
  // word is 3,040 words behind the write count, in the slot 32 words ahead of the writer's next word.
  localparam int GUARD_AHEAD = 32;
  localparam int BEHIND = 32;

  // Clocks at the design's periods
  // clk_fe starts at an offset that is no multiple of 10 ps, so its edges never meet clk_core's.
  localparam real CORE_PERIOD = 8.51;
  localparam real FE_PERIOD = 12.5;

  real  fe_phase = 3.333;
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;

  initial begin
    void'($value$plusargs("fe_phase_ns=%f", fe_phase));
    $display("clk_core %.3f ns, clk_fe %.3f ns from %.3f ns", CORE_PERIOD, FE_PERIOD, fe_phase);
    fork
      forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      begin
        #(fe_phase);
        forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
      end
    join_none
  end

  // Unit under test
  logic        wr_en = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [11:0] rd_addr = '0;
  logic [31:0] rd_data;

  sample_ring u_ring (
    .clk_fe   (clk_fe),
    .clk_core (clk_core),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  // Macro pins
  logic [BANKS-1:0] a_men;
  logic [BANKS-1:0] a_wen;
  logic [BANKS-1:0] a_ren;
  logic [BANKS-1:0] b_men;
  logic [BANKS-1:0] b_ren;
  logic [BANKS-1:0] b_wen;
  logic [9:0]       a_address [BANKS];
  logic [31:0]      a_din [BANKS];
  logic [9:0]       b_address [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign a_men[b] = u_ring.u_bank[b].u_ram.u_macro.A_MEN;
    assign a_wen[b] = u_ring.u_bank[b].u_ram.u_macro.A_WEN;
    assign a_ren[b] = u_ring.u_bank[b].u_ram.u_macro.A_REN;
    assign a_address[b] = u_ring.u_bank[b].u_ram.u_macro.A_ADDR;
    assign a_din[b] = u_ring.u_bank[b].u_ram.u_macro.A_DIN;
    assign b_men[b] = u_ring.u_bank[b].u_ram.u_macro.B_MEN;
    assign b_ren[b] = u_ring.u_bank[b].u_ram.u_macro.B_REN;
    assign b_wen[b] = u_ring.u_bank[b].u_ram.u_macro.B_WEN;
    assign b_address[b] = u_ring.u_bank[b].u_ram.u_macro.B_ADDR;
  end

  // Counters and reporting
  int passed = 0;
  int failed = 0;
  int data_errors = 0;
  int write_pin_errors = 0;
  int read_pin_errors = 0;
  int collisions = 0;
  int reads = 0;
  int writes = 0;
  int edges_checked = 0;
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

  function automatic void report(input string message);
    if (data_errors + write_pin_errors + read_pin_errors + collisions <= 20) begin
      $display("%t %s: %s", $realtime, scene, message);
    end
  endfunction

  function automatic int bank_of(input logic [11:0] address);
    return int'(address) / ROWS;
  endfunction

  function automatic int row_of(input logic [11:0] address);
    return int'(address) % ROWS;
  endfunction

  function automatic int wrap(input int address);
    return ((address % WORDS) + WORDS) % WORDS;
  endfunction

  // Every write of the run carries a word of its own.
  int unsigned next_word = 1;

  function automatic logic [31:0] fresh_word();
    next_word++;
    return (next_word * 32'h9E37_79B1) ^ 32'h5A5A_A5A5;
  endfunction

  // Reference ring
  logic [31:0] ring [WORDS];
  bit          ring_known [WORDS];
  int          write_pointer = 0;

  // Write side: pins before the edge, then the word into the reference
  always @(posedge clk_fe) begin
    for (int b = 0; b < BANKS; b++) begin
      automatic bit selected = wr_en && bank_of(wr_addr) == b;
      if (a_men[b] !== selected || a_wen[b] !== selected || a_ren[b] !== 1'b0) begin
        write_pin_errors++;
        report($sformatf("write of word %0d: bank %0d has A_MEN %b, A_WEN %b, A_REN %b", wr_addr, b, a_men[b],
                         a_wen[b], a_ren[b]));
      end else if (selected && (a_address[b] !== 10'(row_of(wr_addr)) || a_din[b] !== wr_data)) begin
        write_pin_errors++;
        report($sformatf("write of word %0d: bank %0d has A_ADDR %0d, A_DIN %h for %h", wr_addr, b, a_address[b],
                         a_din[b], wr_data));
      end
    end

    if (wr_en) begin
      ring[wr_addr] = wr_data;
      ring_known[wr_addr] = 1'b1;
      write_pointer = wrap(int'(wr_addr) + 1);
      writes++;
    end
  end

  // Read side
  // Each macro's output holds its last read, and rd_data takes the output of the bank that rd_addr named two edges
  // earlier, so the model keeps every bank's last read word and a two-edge queue of the selected one.
  logic [31:0] held [BANKS];
  bit          held_known [BANKS] = '{default: 1'b0};
  logic [31:0] expected [3];
  bit          expected_known [3] = '{default: 1'b0};

  always @(posedge clk_core) begin
    automatic int bank = bank_of(rd_addr);

    for (int b = 0; b < BANKS; b++) begin
      automatic bit selected = rd_en && bank == b;
      if (b_men[b] !== selected || b_ren[b] !== selected || b_wen[b] !== 1'b0) begin
        read_pin_errors++;
        report($sformatf("read of word %0d: bank %0d has B_MEN %b, B_REN %b, B_WEN %b", rd_addr, b, b_men[b],
                         b_ren[b], b_wen[b]));
      end else if (selected && b_address[b] !== 10'(row_of(rd_addr))) begin
        read_pin_errors++;
        report($sformatf("read of word %0d: bank %0d has B_ADDR %0d", rd_addr, b, b_address[b]));
      end
    end

    if (rd_en) begin
      reads++;
      if (wr_en && wr_addr == rd_addr) begin
        collisions++;
        report($sformatf("read of word %0d while it is written", rd_addr));
      end
      if (bank < BANKS) begin
        held[bank] = ring[rd_addr];
        held_known[bank] = ring_known[rd_addr] && !(wr_en && wr_addr == rd_addr);
      end
    end

    expected[2] = expected[1];
    expected_known[2] = expected_known[1];
    expected[1] = expected[0];
    expected_known[1] = expected_known[0];
    expected[0] = bank < BANKS ? held[bank] : 'x;
    expected_known[0] = bank < BANKS && held_known[bank];
  end

  always @(negedge clk_core) begin
    if (expected_known[2]) begin
      edges_checked++;
      if (rd_data !== expected[2]) begin
        data_errors++;
        report($sformatf("rd_data %h, expected %h", rd_data, expected[2]));
      end
    end
  end

  // Scenes
  int scene_data_errors;
  int scene_write_pin_errors;
  int scene_read_pin_errors;
  int scene_collisions;
  int scene_reads;
  int scene_writes;
  int scene_edges;

  task automatic begin_scene(input string name);
    scene = name;
    scene_data_errors = data_errors;
    scene_write_pin_errors = write_pin_errors;
    scene_read_pin_errors = read_pin_errors;
    scene_collisions = collisions;
    scene_reads = reads;
    scene_writes = writes;
    scene_edges = edges_checked;
  endtask

  // The last read reaches rd_data before the scene is judged.
  task automatic end_scene();
    repeat (3) @(negedge clk_core);
    if (reads > scene_reads) begin
      check(data_errors == scene_data_errors && edges_checked > scene_edges,
            $sformatf("rd_data at every clk_core edge (%0d reads, %0d edges, %0d wrong)", reads - scene_reads,
                      edges_checked - scene_edges, data_errors - scene_data_errors));
    end
    check(read_pin_errors == scene_read_pin_errors,
          $sformatf("B_MEN and B_REN of the addressed bank only (%0d reads, %0d wrong)", reads - scene_reads,
                    read_pin_errors - scene_read_pin_errors));
    if (writes > scene_writes) begin
      check(write_pin_errors == scene_write_pin_errors,
            $sformatf("A_MEN and A_WEN of the written bank only (%0d writes, %0d wrong)", writes - scene_writes,
                      write_pin_errors - scene_write_pin_errors));
    end
    check(collisions == scene_collisions, "no read of the word being written");
  endtask

  // Writes on consecutive clk_fe edges
  task automatic write_block(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_fe);
      wr_en = 1'b1;
      wr_addr = 12'(wrap(first + i));
      wr_data = fresh_word();
    end
    @(negedge clk_fe);
    wr_en = 1'b0;
  endtask

  // Reads on consecutive clk_core edges
  task automatic read_list(input int addresses[$]);
    foreach (addresses[i]) begin
      @(negedge clk_core);
      rd_en = 1'b1;
      rd_addr = 12'(wrap(addresses[i]));
    end
    @(negedge clk_core);
    rd_en = 1'b0;
  endtask

  task automatic read_block(input int first, input int count);
    int addresses[$];
    for (int i = 0; i < count; i++) begin
      addresses.push_back(first + i);
    end
    read_list(addresses);
  endtask

  task automatic read_alternating(input int first, input int second, input int pairs);
    int addresses[$];
    for (int i = 0; i < pairs; i++) begin
      addresses.push_back(first);
      addresses.push_back(second);
    end
    read_list(addresses);
  endtask

  // One read among idle edges, with rd_data looked at after each edge from the request on
  task automatic read_alone(input int address);
    logic [31:0] word;
    logic [31:0] previous;
    logic [31:0] seen [1:4];

    @(negedge clk_core);
    rd_en = 1'b1;
    rd_addr = 12'(wrap(address));
    word = ring[wrap(address)];
    @(negedge clk_core);
    rd_en = 1'b0;
    previous = rd_data;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge clk_core);
      seen[edge_count] = rd_data;
    end

    check(previous !== word && seen[1] === previous && seen[2] === word && seen[3] === word && seen[4] === word,
          $sformatf("word %0d in rd_data at the second edge after the request and held (%h, %h, %h, %h, %h for %h)",
                    address, previous, seen[1], seen[2], seen[3], seen[4], word));
  endtask

  // The writer at fe_ingest's fastest pace, one word every second clk_fe edge, from the write pointer on. The reader
  // takes one word a clk_core edge at a fixed distance from the writer: behind it, at the guard ahead of it, or the
  // two in turn.
  bit writer_done;

  task automatic stream(input int words, input string mode);
    writer_done = 1'b0;
    fork
      begin
        for (int i = 0; i < words; i++) begin
          @(negedge clk_fe);
          wr_en = 1'b1;
          wr_addr = 12'(write_pointer);
          wr_data = fresh_word();
          @(negedge clk_fe);
          wr_en = 1'b0;
        end
        writer_done = 1'b1;
      end
      begin
        bit ahead = 1'b0;
        while (!writer_done) begin
          @(negedge clk_core);
          if (mode == "alternate") begin
            ahead = !ahead;
          end else begin
            ahead = mode == "guard";
          end
          rd_en = 1'b1;
          rd_addr = 12'(ahead ? wrap(write_pointer + GUARD_AHEAD) : wrap(write_pointer - BEHIND));
        end
        @(negedge clk_core);
        rd_en = 1'b0;
      end
    join
  endtask

  initial begin
    repeat (4) @(posedge clk_fe);

    begin_scene("fill");
    write_block(0, WORDS);
    read_block(0, WORDS);
    end_scene();
    check(writes == WORDS, $sformatf("%0d words written", writes));

    begin_scene("bank edge 1023/1024");
    write_block(1016, 16);
    read_block(1016, 16);
    read_alternating(1023, 1024, 8);
    read_alone(1023);
    read_alone(1024);
    end_scene();

    begin_scene("bank edge 2047/2048");
    write_block(2040, 16);
    read_block(2040, 16);
    read_alternating(2047, 2048, 8);
    read_alone(2047);
    read_alone(2048);
    end_scene();

    begin_scene("wrap 3071/0");
    write_block(3064, 16);
    read_block(3064, 16);
    read_alternating(3071, 0, 8);
    read_alone(3071);
    read_alone(0);
    end_scene();

    begin_scene("read timing");
    read_alone(5);
    read_alone(1029);
    read_alone(2053);
    read_alone(6);
    read_list('{100, 1124, 2148, 101, 1125, 2149, 102, 1126, 2150});
    read_list('{2500, 1500, 500, 2500, 1500, 500});
    read_alone(1500);
    read_alone(1501);
    end_scene();

    begin_scene("read 32 words behind the writer");
    stream(WORDS + WORDS / 4, "behind");
    end_scene();

    begin_scene("read at the overrun guard");
    stream(WORDS + WORDS / 4, "guard");
    end_scene();

    begin_scene("reads behind and at the guard in turn");
    stream(WORDS / 2, "alternate");
    end_scene();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A stuck run ends here without a summary.
  initial begin
    #5ms;
    $display("FAIL: time-out in %s", scene);
    $finish;
  end

endmodule
