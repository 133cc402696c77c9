// async_fifo with one register of a half taking its reset apart from the others
`timescale 1ns/1ps

module async_fifo_skew_tb;

  parameter int  WIDTH        = 40;
  parameter int  DEPTH_LOG2   = 2;
  parameter real WRITE_PERIOD = 12.5;
  parameter real READ_PERIOD  = 8.51;

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  // The layout gives a half's flops their reset up to 0.46 ns apart. Edges within this much of the reset's
  // arrival may see the half partly reset.
  localparam real SKEW_WINDOW = 0.5;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always #(WRITE_PERIOD / 2.0) wr_clk = ~wr_clk;
  always #(READ_PERIOD / 2.0) rd_clk = ~rd_clk;

  // Resets as at the top level: either domain's raw reset clears both halves, and the writer and reader logic
  // take only their own domain's reset
  logic write_domain_rst_n = 1'b0;
  logic read_domain_rst_n = 1'b0;
  logic crossing_rst_n;
  logic wr_rst_n;
  logic rd_rst_n;
  logic writer_rst_n;
  logic reader_rst_n;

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

  reset_sync u_writer_reset (
    .clk       (wr_clk),
    .rst_n_in  (write_domain_rst_n),
    .test_mode (1'b0),
    .rst_n_out (writer_rst_n)
  );

  reset_sync u_reader_reset (
    .clk       (rd_clk),
    .rst_n_in  (read_domain_rst_n),
    .test_mode (1'b0),
    .rst_n_out (reader_rst_n)
  );

  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic [PW-1:0]    wr_free;
  logic [PW-1:0]    wr_ptr_gray;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;
  logic [PW-1:0]    rd_ptr_gray;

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

  // Registers of each half, by their names in async_fifo. The runner defines REGISTER_<name> for each status
  // output that the RTL holds in a flop of its own. Reset values are read while the power-on reset holds.
  localparam int READ_BINARY     = 0;
  localparam int READ_GRAY       = 1;
  localparam int WRITE_SEEN_META = 2;
  localparam int WRITE_SEEN_SYNC = 3;
  localparam int READ_EMPTY      = 4;
  localparam int WRITE_BINARY    = 5;
  localparam int WRITE_GRAY      = 6;
  localparam int READ_SEEN_META  = 7;
  localparam int READ_SEEN_SYNC  = 8;
  localparam int WRITE_FULL      = 9;
  localparam int WRITE_EMPTY     = 10;
  localparam int WRITE_FREE      = 11;
  localparam int REGISTERS       = 12;

  string         register_name [REGISTERS];
  bit            present [REGISTERS];
  logic [PW-1:0] reset_value [REGISTERS];
  logic [PW-1:0] held [REGISTERS];

  function automatic bit in_read_half(int number);
    return number <= READ_EMPTY;
  endfunction

  initial begin
    register_name = '{"read_binary", "rd_ptr_gray", "u_write_pointer_sync.meta", "u_write_pointer_sync.sync",
                      "rd_empty", "write_binary", "wr_ptr_gray", "u_read_pointer_sync.meta",
                      "u_read_pointer_sync.sync", "wr_full", "wr_empty", "wr_free"};
    foreach (present[number]) present[number] = number != READ_EMPTY && number < WRITE_FULL;
`ifdef REGISTER_rd_empty
    present[READ_EMPTY] = 1'b1;
`endif
`ifdef REGISTER_wr_full
    present[WRITE_FULL] = 1'b1;
`endif
`ifdef REGISTER_wr_empty
    present[WRITE_EMPTY] = 1'b1;
`endif
`ifdef REGISTER_wr_free
    present[WRITE_FREE] = 1'b1;
`endif
  end

  function automatic logic [PW-1:0] register_now(int number);
    case (number)
      READ_BINARY:     return u_async_fifo.read_binary;
      READ_GRAY:       return u_async_fifo.rd_ptr_gray;
      WRITE_SEEN_META: return u_async_fifo.u_write_pointer_sync.meta;
      WRITE_SEEN_SYNC: return u_async_fifo.u_write_pointer_sync.sync;
      WRITE_BINARY:    return u_async_fifo.write_binary;
      WRITE_GRAY:      return u_async_fifo.wr_ptr_gray;
      READ_SEEN_META:  return u_async_fifo.u_read_pointer_sync.meta;
      READ_SEEN_SYNC:  return u_async_fifo.u_read_pointer_sync.sync;
`ifdef REGISTER_rd_empty
      READ_EMPTY:      return PW'(u_async_fifo.rd_empty);
`endif
`ifdef REGISTER_wr_full
      WRITE_FULL:      return PW'(u_async_fifo.wr_full);
`endif
`ifdef REGISTER_wr_empty
      WRITE_EMPTY:     return PW'(u_async_fifo.wr_empty);
`endif
`ifdef REGISTER_wr_free
      WRITE_FREE:      return u_async_fifo.wr_free;
`endif
      default:         return '0;
    endcase
  endfunction

  // The forced value follows held[], so changing held[] moves the register.
  task automatic force_register(int number);
    case (number)
      READ_BINARY:     force u_async_fifo.read_binary = held[READ_BINARY];
      READ_GRAY:       force u_async_fifo.rd_ptr_gray = held[READ_GRAY];
      WRITE_SEEN_META: force u_async_fifo.u_write_pointer_sync.meta = held[WRITE_SEEN_META];
      WRITE_SEEN_SYNC: force u_async_fifo.u_write_pointer_sync.sync = held[WRITE_SEEN_SYNC];
      WRITE_BINARY:    force u_async_fifo.write_binary = held[WRITE_BINARY];
      WRITE_GRAY:      force u_async_fifo.wr_ptr_gray = held[WRITE_GRAY];
      READ_SEEN_META:  force u_async_fifo.u_read_pointer_sync.meta = held[READ_SEEN_META];
      READ_SEEN_SYNC:  force u_async_fifo.u_read_pointer_sync.sync = held[READ_SEEN_SYNC];
`ifdef REGISTER_rd_empty
      READ_EMPTY:      force u_async_fifo.rd_empty = held[READ_EMPTY][0];
`endif
`ifdef REGISTER_wr_full
      WRITE_FULL:      force u_async_fifo.wr_full = held[WRITE_FULL][0];
`endif
`ifdef REGISTER_wr_empty
      WRITE_EMPTY:     force u_async_fifo.wr_empty = held[WRITE_EMPTY][0];
`endif
`ifdef REGISTER_wr_free
      WRITE_FREE:      force u_async_fifo.wr_free = held[WRITE_FREE];
`endif
      default:         ;
    endcase
  endtask

  // A released register keeps its last forced value until the design next assigns it.
  task automatic release_register(int number);
    case (number)
      READ_BINARY:     release u_async_fifo.read_binary;
      READ_GRAY:       release u_async_fifo.rd_ptr_gray;
      WRITE_SEEN_META: release u_async_fifo.u_write_pointer_sync.meta;
      WRITE_SEEN_SYNC: release u_async_fifo.u_write_pointer_sync.sync;
      WRITE_BINARY:    release u_async_fifo.write_binary;
      WRITE_GRAY:      release u_async_fifo.wr_ptr_gray;
      READ_SEEN_META:  release u_async_fifo.u_read_pointer_sync.meta;
      READ_SEEN_SYNC:  release u_async_fifo.u_read_pointer_sync.sync;
`ifdef REGISTER_rd_empty
      READ_EMPTY:      release u_async_fifo.rd_empty;
`endif
`ifdef REGISTER_wr_full
      WRITE_FULL:      release u_async_fifo.wr_full;
`endif
`ifdef REGISTER_wr_empty
      WRITE_EMPTY:     release u_async_fifo.wr_empty;
`endif
`ifdef REGISTER_wr_free
      WRITE_FREE:      release u_async_fifo.wr_free;
`endif
      default:         ;
    endcase
  endtask

  // Words carry their number, so a word read tells which push it came from.
  function automatic logic [WIDTH-1:0] word_for(int unsigned id);
    logic [63:0] mixed;

    mixed = {id * 32'h9E37_79B9, id};
    return WIDTH'(mixed);
  endfunction

  function automatic int unsigned id_of(logic [WIDTH-1:0] word);
    return word[31:0];
  endfunction

  // Scoreboard
  // queued holds the words accepted since the last reset took effect, oldest first. A reset drops them all.
  // Around the reset's arrival the half may be partly reset, and a word may still be taken there, but never
  // one taken before, nor one that was never written.
  int unsigned queued [$];
  int unsigned next_id = 1;
  int unsigned last_taken = 0;
  int          taken_count = 0;
  real         reset_at = -1.0e9;
  int          errors = 0;
  string       first_error = "";

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void error(string message);
    if (errors == 0) first_error = $sformatf("%s (at %0.3f ns)", message, $realtime);
    errors++;
  endfunction

  function automatic bit near_reset();
    return $realtime > reset_at - SKEW_WINDOW && $realtime < reset_at + SKEW_WINDOW;
  endfunction

  // Writer logic, out of reset while the read domain alone is reset. A push that the write half takes while
  // in reset is dropped with the rest, as is one taken around the reset's arrival.
  int write_budget = 0;

  always @(posedge wr_clk) begin
    if (writer_rst_n) begin
      if (int'(wr_free) > DEPTH) error($sformatf("wr_free %0d in a queue of %0d", wr_free, DEPTH));
      if (wr_rst_n && rd_rst_n && !near_reset()) begin
        if (wr_full != (wr_free == 0)) error($sformatf("wr_full %0b with wr_free %0d", wr_full, wr_free));
        if (int'(wr_free) > DEPTH - queued.size())
          error($sformatf("wr_free %0d with %0d words queued", wr_free, queued.size()));
      end
      if (wr_en && !wr_full) begin
        if (wr_rst_n) queued.push_back(next_id);
        next_id++;
        write_budget--;
      end
    end
    wr_en <= writer_rst_n && write_budget > 0;
    wr_data <= word_for(next_id);
  end

  // Reader logic, out of reset while the write domain alone is reset. It judges the word shown whenever
  // rd_empty is low, taken or not.
  bit read_ready = 1'b1;

  always @(posedge rd_clk) begin
    if (reader_rst_n && !rd_empty) begin
      int unsigned id;

      id = id_of(rd_data);
      if (rd_data !== word_for(id) || id == 0 || id >= next_id) begin
        error($sformatf("rd_data %h is no word that was written", rd_data));
      end else if (id <= last_taken) begin
        error($sformatf("word %0d shown %s, after it was taken", id, choose(rd_en, "and taken again", "as valid")));
      end else if (!near_reset() && queued.size() == 0) begin
        error($sformatf("word %0d shown as valid, none queued", id));
      end else if (!near_reset() && id != queued[0]) begin
        error($sformatf("word %0d shown as valid, word %0d is next", id, queued[0]));
      end
      if (rd_en) begin
        if (id > last_taken) last_taken = id;
        taken_count++;
        while (queued.size() > 0 && queued[0] <= id) void'(queued.pop_front());
      end
    end
    rd_en <= reader_rst_n && read_ready;
  end

  // The reset takes effect in full once the skew window has passed, and every word queued by then is dropped.
  always @(negedge crossing_rst_n) begin
    reset_at = $realtime;
    #(SKEW_WINDOW);
    queued.delete();
  end

  // Traffic
  task automatic wait_edges(int count);
    repeat (count) @(posedge wr_clk);
    repeat (count) @(posedge rd_clk);
  endtask

  task automatic drain();
    int limit;

    read_ready = 1'b1;
    limit = 0;
    while ((write_budget > 0 || queued.size() > 0) && limit < 400) begin
      @(posedge rd_clk);
      limit++;
    end
    if (limit >= 400) error($sformatf("%0d words never read", queued.size()));
    wait_edges(6);
  endtask

  // States at the reset
  localparam int EMPTY       = 0;
  localparam int ONE_WAITING = 1;
  localparam int FULL        = 2;
  localparam int FLOWING     = 3;
  localparam int STATES      = 4;

  function automatic string state_name(int state);
    case (state)
      EMPTY:       return "empty";
      ONE_WAITING: return "one word waiting";
      FULL:        return "full";
      default:     return "flowing";
    endcase
  endfunction

  // Pointers move on by one to three words between trials, so they stand at every value in turn.
  int shift = 0;

  task automatic set_state(int state);
    write_budget = 1 + shift % 3;
    shift++;
    drain();
    case (state)
      EMPTY: begin
        write_budget = 1;
        drain();
      end
      ONE_WAITING: begin
        read_ready = 1'b0;
        write_budget = 1;
        wait_edges(8);
      end
      FULL: begin
        read_ready = 1'b0;
        write_budget = DEPTH + 2;
        wait_edges(DEPTH + 8);
      end
      default: begin
        write_budget = 1000;
        wait_edges(4);
      end
    endcase
  endtask

  // One trial: the given register takes its reset delta ns after the others (late) or before them, with the
  // raw reset falling offset ns before an edge of the half's clock. The read half is reset through the write
  // domain, so the reader runs on, and the write half through the read domain.
  localparam int NO_SKEW = -1;

  task automatic trial(bit read_half, int number, bit late, real delta, real offset, int state,
                       output bit clean, output string what);
    real period;
    int errors_before;
    int words_before;

    errors_before = errors;
    period = read_half ? READ_PERIOD : WRITE_PERIOD;
    set_state(state);
    if (read_half) @(posedge rd_clk);
    else @(posedge wr_clk);

    // An early register is reset before the raw reset falls, so the window opens ahead of it.
    reset_at = $realtime + period - offset;
    if (number != NO_SKEW && !late) begin
      #(period - offset - delta);
      held[number] = reset_value[number];
      force_register(number);
      #(delta);
    end else begin
      #(period - offset);
    end

    if (number != NO_SKEW && late) begin
      held[number] = register_now(number);
      force_register(number);
    end
    if (read_half) write_domain_rst_n = 1'b0;
    else read_domain_rst_n = 1'b0;
    if (number != NO_SKEW) begin
      if (late) begin
        #(delta);
        held[number] = reset_value[number];
      end
      release_register(number);
    end

    #(3.0 * (READ_PERIOD > WRITE_PERIOD ? READ_PERIOD : WRITE_PERIOD));
    write_domain_rst_n = 1'b1;
    read_domain_rst_n = 1'b1;
    write_budget = 0;
    wait (wr_rst_n && rd_rst_n && writer_rst_n && reader_rst_n);
    wait_edges(4);

    // Words pushed after the reset must all arrive, in order and once.
    words_before = taken_count;
    write_budget = 3;
    drain();
    if (taken_count - words_before < 3)
      error($sformatf("%0d of 3 words after the reset arrived", taken_count - words_before));

    clean = errors == errors_before;
    what = $sformatf("%s, reset %0.2f ns %s a %s edge", state_name(state), offset < 0.0 ? -offset : offset,
                     choose(offset < 0.0, "after", "before"), choose(read_half, "read", "write"));
    if (number != NO_SKEW) what = $sformatf("%s, %s %0.2f ns %s", what, register_name[number], delta,
                                            choose(late, "late", "early"));
  endtask

  // Sweep of one register, or of none: late and early by 0.2 and 0.4 ns, with the raw reset falling from 0.45 ns
  // before an edge to 0.15 ns after it, in each state
  int passed = 0;
  int failed = 0;

  task automatic sweep(bit read_half, int number);
    real offsets [7];
    real deltas [2];
    int trials;
    int misses;
    int late_misses;
    string first;
    string label;

    offsets = '{0.45, 0.35, 0.25, 0.15, 0.05, -0.05, -0.15};
    deltas = '{0.2, 0.4};
    trials = 0;
    misses = 0;
    late_misses = 0;
    first = "";
    for (int late = 0; late < 2; late++) begin
      for (int d = 0; d < 2; d++) begin
        if (number == NO_SKEW && (late == 0 || d > 0)) continue;
        foreach (offsets[o]) begin
          for (int state = 0; state < STATES; state++) begin
            bit clean;
            string what;

            trial(read_half, number, late == 1, deltas[d], offsets[o], state, clean, what);
            trials++;
            if (!clean) begin
              misses++;
              late_misses += late;
              if (first == "") first = $sformatf("%s: %s", what, first_error);
            end
          end
        end
      end
    end
    label = $sformatf("%s half, %s", choose(read_half, "read", "write"),
                      choose(number == NO_SKEW, "every register together", register_name[number]));
    if (misses == 0) begin
      passed++;
      $display("PASS %s: %0d trials", label, trials);
    end else begin
      failed++;
      $display("FAIL %s: %0d of %0d trials (%0d late, %0d early), first: %s", label, misses, trials, late_misses,
               misses - late_misses, first);
    end
    errors = 0;
  endtask

  initial begin
    string names;

    #50;
    names = "";
    foreach (present[number]) begin
      reset_value[number] = register_now(number);
      if (present[number]) names = {names, " ", register_name[number]};
    end
    $display("registers of the halves:%s", names);
    write_domain_rst_n = 1'b1;
    read_domain_rst_n = 1'b1;
    wait (wr_rst_n && rd_rst_n && writer_rst_n && reader_rst_n);
    wait_edges(4);

    sweep(1'b1, NO_SKEW);
    for (int number = 0; number < REGISTERS; number++)
      if (present[number] && in_read_half(number)) sweep(1'b1, number);
    sweep(1'b0, NO_SKEW);
    for (int number = 0; number < REGISTERS; number++)
      if (present[number] && !in_read_half(number)) sweep(1'b0, number);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
