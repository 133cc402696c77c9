// Carrier and chip-timing tracking of one burst
//
// We read the burst from the ring one step per cycle at most, derotate each
// sample with the carrier NCO and despread it with the early, prompt and late
// chips. Every 32 steps the carrier and timing loops update from the
// segment's partial sums, and the issue of step k + 8 waits until that update
// is known, so stalls never change the arithmetic. Payload symbol sums are
// scaled to 8 bits and leave on the sym_ port.
module tracking (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] start_addr,
  input  logic [16:0] start_count,
  input  logic [63:0] code,
  input  logic [4:0]  nsym,
  input  logic [15:0] freq_seed,
  input  logic [17:0] tau_seed,
  input  logic [3:0]  kp,
  input  logic [3:0]  kf,
  input  logic [3:0]  kt,
  input  logic [3:0]  shift,
  input  logic [16:0] write_count,
  // abort is the units' shared port name and only clashes with a C++ library word
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        ring_rd_en,
  output logic [11:0] ring_rd_addr,
  input  logic [31:0] ring_rd_data,
  output logic        sym_valid,
  output logic [15:0] sym_data,
  output logic        sym_last,
  input  logic        sym_ready,
  output logic        preamble_done,
  output logic [15:0] freq_out,
  output logic [4:0]  adj_out,
  output logic [16:0] position,
  output logic        busy,
  output logic        waiting,
  output logic        done
);

  localparam logic [12:0] RING_LAST = 13'd6143;

  // round(127 cos(2 pi t / 64)); the sine is the same table 16 entries later
  localparam logic signed [7:0] COSINE [64] = '{
     8'sd127,  8'sd126,  8'sd125,  8'sd122,  8'sd117,  8'sd112,  8'sd106,   8'sd98,
      8'sd90,   8'sd81,   8'sd71,   8'sd60,   8'sd49,   8'sd37,   8'sd25,   8'sd12,
       8'sd0,  -8'sd12,  -8'sd25,  -8'sd37,  -8'sd49,  -8'sd60,  -8'sd71,  -8'sd81,
     -8'sd90,  -8'sd98, -8'sd106, -8'sd112, -8'sd117, -8'sd122, -8'sd125, -8'sd126,
    -8'sd127, -8'sd126, -8'sd125, -8'sd122, -8'sd117, -8'sd112, -8'sd106,  -8'sd98,
     -8'sd90,  -8'sd81,  -8'sd71,  -8'sd60,  -8'sd49,  -8'sd37,  -8'sd25,  -8'sd12,
       8'sd0,   8'sd12,   8'sd25,   8'sd37,   8'sd49,   8'sd60,   8'sd71,   8'sd81,
      8'sd90,   8'sd98,  8'sd106,  8'sd112,  8'sd117,  8'sd122,  8'sd125,  8'sd126
  };

  typedef struct packed {
    logic segment_first;
    logic segment_last;
    logic symbol_first;
    logic symbol_end;
    logic final_step;
    logic preamble;
    logic preamble_end;
  } step_flags_t;

  // issue state
  logic        active;
  logic [11:0] step;
  logic        steps_issued;
  logic [4:0]  last_period;
  logic [12:0] sample_addr;
  logic [16:0] sample_count;
  logic [15:0] theta;
  logic [15:0] phase_step;
  logic        carrier_held;
  logic        timing_held;

  // loop results
  logic signed [15:0] freq;
  logic [15:0]        jump_step;
  logic               carrier_ready;
  logic               move_back;
  logic               move_ahead;
  logic               timing_ready;
  logic signed [4:0]  adj;
  logic               adjusted;

  // Position of the next step in the burst, registered at each issue
  logic update_step;
  logic symbol_end_step;
  logic final_step;

  // The lead over the writer is registered, so it trails write_count by a
  // cycle, and the step issued at the last edge is taken off it.
  logic [16:0] lead;
  logic [1:0]  advance;
  logic        lead_valid;
  logic [2:0]  lead_needed;
  logic        update_available;
  logic        sample_written;

  assign update_available = (carrier_held || carrier_ready) && (timing_held || timing_ready);

  // A step back rereads the previous step's sample, which is already in the ring.
  always_comb begin
    lead_needed = {1'b0, advance} + 3'd1;
    if (update_step && update_available && move_ahead) begin
      lead_needed = {1'b0, advance} + 3'd2;
    end
    sample_written = lead_valid && !lead[16] && (lead[15:3] != 13'd0 || lead[2:0] >= lead_needed);
    if (update_step && update_available && move_back) begin
      sample_written = lead_valid;
    end
  end

  // Issue one step
  logic symbol_slot;
  logic update_clear;
  logic issue;

  assign symbol_slot = !symbol_end_step || !sym_valid || sym_ready;
  assign update_clear = !update_step || update_available;
  assign issue = active && !steps_issued && !abort && sample_written && symbol_slot && update_clear;

  // Read address, with adj moved by at most one sample at an update step
  logic [12:0] addr_minus_one;
  logic [12:0] addr_plus_one;
  logic [12:0] addr_plus_two;
  logic [12:0] read_addr;
  logic [16:0] read_count;
  logic [12:0] next_addr;
  logic [16:0] next_count;
  logic [1:0]  step_advance;

  assign addr_minus_one = (sample_addr == 13'd0) ? RING_LAST : sample_addr - 13'd1;
  assign addr_plus_one = (sample_addr == RING_LAST) ? 13'd0 : sample_addr + 13'd1;
  assign addr_plus_two = (sample_addr >= RING_LAST - 13'd1) ? sample_addr - (RING_LAST - 13'd1) : sample_addr + 13'd2;

  always_comb begin
    read_addr = sample_addr;
    read_count = sample_count;
    next_addr = addr_plus_one;
    next_count = sample_count + 17'd1;
    step_advance = 2'd1;
    if (update_step && move_back) begin
      read_addr = addr_minus_one;
      read_count = sample_count - 17'd1;
      next_addr = sample_addr;
      next_count = sample_count;
      step_advance = 2'd0;
    end else if (update_step && move_ahead) begin
      read_addr = addr_plus_one;
      read_count = sample_count + 17'd1;
      next_addr = addr_plus_two;
      next_count = sample_count + 17'd2;
      step_advance = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    lead <= write_count - sample_count;
  end

  // Flags of the step being issued
  step_flags_t flags_next;

  always_comb begin
    flags_next.segment_first = step[4:0] == 5'd0;
    flags_next.segment_last = step[4:0] == 5'd31;
    flags_next.symbol_first = step[6:0] == 7'd0;
    flags_next.symbol_end = symbol_end_step;
    flags_next.final_step = final_step;
    flags_next.preamble = step[11:9] == 3'd0;
    flags_next.preamble_end = step == 12'd511;
  end

  // Pipeline valid flags
  logic read_valid;
  logic capture_valid;
  logic data_valid;
  logic product_valid;
  logic rotated_valid;
  logic sum_valid;
  logic scaled_valid;
  logic update_in_flight;
  logic header_pending;
  logic finish;

  assign finish = active && steps_issued && !ring_rd_en && !read_valid && !capture_valid && !data_valid
                  && !product_valid && !rotated_valid && !sum_valid && !scaled_valid && !update_in_flight
                  && !header_pending && !sym_valid;

  // Issue and NCO
  step_flags_t issue_flags;
  logic [6:0]  issue_offset;
  logic        issue_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 12'd0;
      steps_issued <= 1'b0;
      last_period <= 5'd0;
      sample_addr <= 13'd0;
      sample_count <= 17'd0;
      theta <= 16'd0;
      phase_step <= 16'd0;
      carrier_held <= 1'b0;
      timing_held <= 1'b0;
      update_step <= 1'b0;
      symbol_end_step <= 1'b0;
      final_step <= 1'b0;
      lead_valid <= 1'b0;
      advance <= 2'd0;
      ring_rd_en <= 1'b0;
      ring_rd_addr <= 12'd0;
      issue_flags <= '0;
      issue_offset <= 7'd0;
      issue_half <= 1'b0;
      position <= 17'd0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      active <= 1'b0;
      carrier_held <= 1'b0;
      timing_held <= 1'b0;
      lead_valid <= 1'b0;
      advance <= 2'd0;
      ring_rd_en <= 1'b0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      step <= 12'd0;
      steps_issued <= 1'b0;
      last_period <= nsym + 5'd3;
      sample_addr <= start_addr;
      sample_count <= start_count;
      theta <= 16'd0;
      phase_step <= 16'd0;
      carrier_held <= 1'b0;
      timing_held <= 1'b0;
      update_step <= 1'b0;
      symbol_end_step <= 1'b0;
      final_step <= 1'b0;
      lead_valid <= 1'b0;
      advance <= 2'd0;
      ring_rd_en <= 1'b0;
      position <= start_count;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      ring_rd_en <= issue;
      lead_valid <= 1'b1;
      advance <= issue ? step_advance : 2'd0;
      waiting <= active && lead_valid && !steps_issued && !sample_written;
      carrier_held <= (carrier_held || carrier_ready) && !(issue && update_step);
      timing_held <= (timing_held || timing_ready) && !(issue && update_step);
      done <= finish;
      if (finish) begin
        active <= 1'b0;
      end
      if (issue) begin
        step <= step + 12'd1;
        steps_issued <= final_step;
        update_step <= step[4:0] == 5'd6 && step[11:5] != 7'd0;
        symbol_end_step <= step[6:0] == 7'd126 && step[11:9] != 3'd0;
        final_step <= step[6:0] == 7'd126 && step[11:7] == last_period;
        sample_addr <= next_addr;
        sample_count <= next_count;
        ring_rd_addr <= read_addr[12:1];
        issue_flags <= flags_next;
        issue_offset <= step[6:0];
        issue_half <= read_addr[0];
        position <= read_count;
        theta <= theta + (update_step ? jump_step : phase_step);
        if (update_step || step == 12'd0) begin
          phase_step <= freq;
        end
      end
    end
  end

  assign busy = active;

  // Read, capture and data stages
  step_flags_t read_flags;
  step_flags_t capture_flags;
  step_flags_t data_flags;
  step_flags_t product_flags;
  step_flags_t rotated_flags;
  logic        read_half;
  logic        capture_half;
  logic        data_half;
  logic [5:0]  read_phase;
  logic [5:0]  capture_phase;
  logic [2:0]  read_chips;
  logic [2:0]  capture_chips;
  logic [2:0]  data_chips;
  logic [2:0]  product_chips;
  logic [2:0]  rotated_chips;
  logic signed [7:0] data_cosine;
  logic signed [7:0] data_sine;
  logic        sum_segment_last;
  logic        sum_preamble;
  logic        sum_preamble_end;
  logic        sum_symbol_end;
  logic        sum_final_step;

  // chips of steps k + 1, k and k - 1, cyclic over the code period
  logic [5:0] early_chip;
  logic [5:0] late_chip;

  assign early_chip = issue_offset[6:1] + {5'd0, issue_offset[0]};
  assign late_chip = issue_offset[6:1] - {5'd0, !issue_offset[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (abort || start) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= ring_rd_en;
      capture_valid <= read_valid;
      data_valid <= capture_valid;
      product_valid <= data_valid;
      rotated_valid <= product_valid;
      sum_valid <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_flags <= issue_flags;
    read_half <= issue_half;
    read_phase <= theta[15:10];
    read_chips <= {code[early_chip], code[issue_offset[6:1]], code[late_chip]};
    capture_flags <= read_flags;
    capture_half <= read_half;
    capture_phase <= read_phase;
    capture_chips <= read_chips;
    data_flags <= capture_flags;
    data_half <= capture_half;
    data_cosine <= COSINE[capture_phase];
    data_sine <= COSINE[capture_phase - 6'd16];
    data_chips <= capture_chips;
    product_flags <= data_flags;
    product_chips <= data_chips;
    rotated_flags <= product_flags;
    rotated_chips <= product_chips;
    sum_segment_last <= rotated_flags.segment_last;
    sum_preamble <= rotated_flags.preamble;
    sum_preamble_end <= rotated_flags.preamble_end;
    sum_symbol_end <= rotated_flags.symbol_end;
    sum_final_step <= rotated_flags.final_step;
  end

  // Derotation
  logic [15:0]       data_sample;
  logic signed [8:0] y_i;
  logic signed [8:0] y_q;

  assign data_sample = data_half ? ring_rd_data[31:16] : ring_rd_data[15:0];

  derotator u_derotator (
    .clk           (clk),
    .load_products (data_valid),
    .load_result   (product_valid),
    .sample        (data_sample),
    .cosine        (data_cosine),
    .sine          (data_sine),
    .y_i           (y_i),
    .y_q           (y_q)
  );

  // Despreading
  logic signed [14:0] early_i;
  logic signed [14:0] early_q;
  logic signed [14:0] early_negated_i;
  logic signed [14:0] early_negated_q;
  logic signed [14:0] prompt_i;
  logic signed [14:0] prompt_q;
  logic signed [14:0] prompt_negated_i;
  logic signed [14:0] prompt_negated_q;
  logic signed [14:0] late_i;
  logic signed [14:0] late_q;
  logic signed [14:0] late_negated_i;
  logic signed [14:0] late_negated_q;

  despreader u_early (
    .clk       (clk),
    .enable    (rotated_valid),
    .restart   (rotated_flags.segment_first),
    .chip      (rotated_chips[2]),
    .y_i       (y_i),
    .y_q       (y_q),
    .sum_i     (early_i),
    .sum_q     (early_q),
    .negated_i (early_negated_i),
    .negated_q (early_negated_q)
  );

  despreader u_prompt (
    .clk       (clk),
    .enable    (rotated_valid),
    .restart   (rotated_flags.segment_first),
    .chip      (rotated_chips[1]),
    .y_i       (y_i),
    .y_q       (y_q),
    .sum_i     (prompt_i),
    .sum_q     (prompt_q),
    .negated_i (prompt_negated_i),
    .negated_q (prompt_negated_q)
  );

  despreader u_late (
    .clk       (clk),
    .enable    (rotated_valid),
    .restart   (rotated_flags.segment_first),
    .chip      (rotated_chips[0]),
    .y_i       (y_i),
    .y_q       (y_q),
    .sum_i     (late_i),
    .sum_q     (late_q),
    .negated_i (late_negated_i),
    .negated_q (late_negated_q)
  );

  // Symbol sums over each code period
  logic [15:0]        symbol_flip;
  logic [15:0]        symbol_base_i;
  logic [15:0]        symbol_base_q;
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;

  assign symbol_flip = {16{rotated_chips[1]}};
  assign symbol_base_i = rotated_flags.symbol_first ? 16'd0 : symbol_i;
  assign symbol_base_q = rotated_flags.symbol_first ? 16'd0 : symbol_q;

  always_ff @(posedge clk) begin
    if (rotated_valid) begin
      symbol_i <= symbol_base_i + (16'(y_i) ^ symbol_flip) + {15'd0, rotated_chips[1]};
      symbol_q <= symbol_base_q + (16'(y_q) ^ symbol_flip) + {15'd0, rotated_chips[1]};
    end
  end

  // Loops
  logic update;

  assign update = sum_valid && sum_segment_last;

  carrier_loop u_carrier_loop (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .freq_seed (freq_seed),
    .kp        (kp),
    .kf        (kf),
    .update    (update),
    .preamble  (sum_preamble),
    .prompt_i  (prompt_i),
    .prompt_q  (prompt_q),
    .negated_i (prompt_negated_i),
    .negated_q (prompt_negated_q),
    .freq      (freq),
    .jump_step (jump_step),
    .ready     (carrier_ready)
  );

  timing_loop u_timing_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .abort           (abort),
    .tau_seed        (tau_seed),
    .kt              (kt),
    .update          (update),
    .early_i         (early_i),
    .early_q         (early_q),
    .early_negated_i (early_negated_i),
    .early_negated_q (early_negated_q),
    .late_i          (late_i),
    .late_q          (late_q),
    .late_negated_i  (late_negated_i),
    .late_negated_q  (late_negated_q),
    .move_back       (move_back),
    .move_ahead      (move_ahead),
    .ready           (timing_ready),
    .adj             (adj),
    .adjusted        (adjusted)
  );

  // Header fields after the last preamble update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_in_flight <= 1'b0;
      header_pending <= 1'b0;
      preamble_done <= 1'b0;
      freq_out <= 16'd0;
      adj_out <= 5'd0;
    end else if (abort || start) begin
      update_in_flight <= 1'b0;
      header_pending <= 1'b0;
      preamble_done <= 1'b0;
    end else begin
      preamble_done <= 1'b0;
      if (update) begin
        update_in_flight <= 1'b1;
        header_pending <= sum_preamble_end;
      end else if (adjusted) begin
        update_in_flight <= 1'b0;
        header_pending <= 1'b0;
        preamble_done <= header_pending;
      end
      if (adjusted && header_pending) begin
        freq_out <= freq;
        adj_out <= adj;
      end
    end
  end

  // Symbol scaling
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic               scaled_last;

  function automatic logic [7:0] saturate8(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      return 8'h7f;
    end else if (value < -16'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (sum_valid && sum_symbol_end) begin
      scaled_i <= symbol_i >>> shift;
      scaled_q <= symbol_q >>> shift;
      scaled_last <= sum_final_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      sym_valid <= 1'b0;
      sym_data <= 16'd0;
      sym_last <= 1'b0;
    end else if (abort || start) begin
      scaled_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      scaled_valid <= sum_valid && sum_symbol_end;
      if (scaled_valid) begin
        sym_valid <= 1'b1;
        sym_data <= {saturate8(scaled_i), saturate8(scaled_q)};
        sym_last <= scaled_last;
      end else if (sym_ready) begin
        sym_valid <= 1'b0;
      end
    end
  end

endmodule
