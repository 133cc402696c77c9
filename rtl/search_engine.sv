// Preamble search over 128 code phases and eight frequency bins.
// A pass streams the 512 samples from W + p0 through a four-bin rotator into CORRELATORS
// correlators per bin, correlator j testing phase p0 + j. A search is two groups of four bins,
// each of ceil(128 / CORRELATORS) passes, and the last pass of a group keeps only the phases left.
// At the end of a pass the accumulators are copied into clock-gated dump registers and restart,
// and the energy unit squares the dump registers into the search grid while the next pass runs.
module search_engine #(
  parameter int CORRELATORS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] win_addr,
  input  logic [16:0] win_count,
  input  logic [63:0] code,
  input  logic [16:0] write_count,
  // abort is also a C library name, which matters only to the C++ that Verilator writes
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        test_enable,
  output logic        ring_rd_en,
  output logic [11:0] ring_rd_addr,
  input  logic [31:0] ring_rd_data,
  output logic        grid_wr_en,
  output logic [8:0]  grid_wr_addr,
  output logic [31:0] grid_wr_data,
  output logic [31:0] grid_wr_mask,
  output logic        busy,
  output logic        waiting,
  output logic        done
);

  localparam int BINS = 4;
  localparam int PASSES = (128 + CORRELATORS - 1) / CORRELATORS;
  localparam int LAST_PHASE = (PASSES - 1) * CORRELATORS;
  localparam int INDEX_BITS = $clog2(CORRELATORS);
  localparam int RING_SAMPLES = 6144;

  typedef enum logic [1:0] {
    IDLE,
    PRELOAD,
    RUN,
    FINISH
  } state_t;

  typedef struct packed {
    logic first;
    logic last;
    logic group;
  } sample_tag_t;

  typedef struct packed {
    logic       final_energy;
    logic [8:0] address;
    logic       odd;
  } energy_tag_t;

  state_t state;

  // Issue side
  logic [4:0]  preload_left;
  logic [12:0] window_addr;
  logic [16:0] window_count;
  logic [12:0] pass_addr;
  logic [16:0] pass_count;
  logic [12:0] next_pass_addr;
  logic [16:0] next_pass_count;
  logic [12:0] issue_addr;
  logic [16:0] issue_count;
  logic [8:0]  sample_index;
  logic [6:0]  pass_phase;
  logic        group;
  logic [16:0] lag;
  logic        available;
  logic        issue;
  logic        pass_end;
  logic        group_end;
  logic [13:0] pass_addr_sum;
  logic [12:0] issue_addr_next;
  sample_tag_t issue_tag;
  logic        issue_half;

  // Sample pipeline
  logic [2:0]         read_valid;
  sample_tag_t        read_tag [3];
  logic [2:0]         read_half;
  logic               capture_valid;
  sample_tag_t        capture_tag;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic               product_valid;
  sample_tag_t        product_tag;
  logic signed [12:0] product_i31;
  logic signed [12:0] product_i29;
  logic signed [12:0] product_i22;
  logic signed [12:0] product_i12;
  logic signed [12:0] product_q31;
  logic signed [12:0] product_q29;
  logic signed [12:0] product_q22;
  logic signed [12:0] product_q12;
  logic signed [13:0] sector_sum [8];
  logic               sector_valid;
  sample_tag_t        sector_tag;
  logic signed [8:0]  sector_floor [8];
  logic               sector_exact [8];
  logic signed [8:0]  sector_value [16];
  logic [10:0]        bin_phase [BINS];
  logic               rotate_valid;
  logic               rotate_first;
  logic               rotate_last;
  logic signed [8:0]  rotated_i [BINS];
  logic signed [8:0]  rotated_q [BINS];

  // Correlators
  logic [6:0]             chip_index;
  logic [CORRELATORS-1:0] chip_line [BINS];
  logic                   chip_shift;
  logic signed [17:0]     accumulator_i [BINS][CORRELATORS];
  logic signed [17:0]     accumulator_q [BINS][CORRELATORS];
  logic                   dump_enable;
  logic [BINS-1:0]        dump_clk;
  logic signed [17:0]     dump_i [BINS][CORRELATORS];
  logic signed [17:0]     dump_q [BINS][CORRELATORS];

  // Energy unit
  logic                  draining;
  logic [1:0]            drain_bin;
  logic [INDEX_BITS-1:0] drain_index;
  logic                  drain_part;
  logic [6:0]            drain_phase;
  logic [6:0]            drain_pass_phase;
  logic                  drain_group;
  logic                  drain_column_end;
  logic                  operand_valid;
  logic                  operand_part;
  energy_tag_t           operand_tag;
  logic signed [17:0]    operand;
  logic                  magnitude_valid;
  logic                  magnitude_part;
  energy_tag_t           magnitude_tag;
  logic [16:0]           magnitude;
  logic                  partial_valid;
  logic                  partial_part;
  energy_tag_t           partial_tag;
  logic [15:0]           partial_high;
  logic [16:0]           partial_cross;
  logic [17:0]           partial_low;
  logic                  square_valid;
  logic                  square_part;
  energy_tag_t           square_tag;
  logic [33:0]           square;
  logic [33:0]           square_held;
  logic                  sum_valid;
  energy_tag_t           sum_tag;
  logic [17:0]           sum_high_i;
  logic [17:0]           sum_high_q;
  logic                  sum_carry;
  logic [18:0]           energy_sum;
  logic [15:0]           grid_energy;
  logic                  grid_odd;
  logic                  grid_final;

  // Read pacing
  // The lag register is a cycle old, so a read issued last cycle has already used one written sample.
  assign available = !lag[16] && ((lag[15:1] != 15'd0) || (lag[0] && !ring_rd_en));
  assign issue = (state == RUN) && available;
  assign pass_end = sample_index == 9'd511;
  assign group_end = pass_phase == 7'(LAST_PHASE);
  assign pass_addr_sum = {1'b0, pass_addr} + 14'(CORRELATORS);
  assign issue_addr_next = (issue_addr == 13'(RING_SAMPLES - 1)) ? 13'd0 : issue_addr + 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pass_addr <= '0;
      next_pass_count <= '0;
      lag <= '0;
    end else begin
      if (pass_addr_sum >= 14'(RING_SAMPLES)) begin
        next_pass_addr <= 13'(pass_addr_sum - 14'(RING_SAMPLES));
      end else begin
        next_pass_addr <= pass_addr_sum[12:0];
      end
      next_pass_count <= pass_count + 17'(CORRELATORS);
      lag <= write_count - issue_count;
    end
  end

  // Pass sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      preload_left <= '0;
      window_addr <= '0;
      window_count <= '0;
      pass_addr <= '0;
      pass_count <= '0;
      issue_addr <= '0;
      issue_count <= '0;
      sample_index <= '0;
      pass_phase <= '0;
      group <= 1'b0;
      ring_rd_en <= 1'b0;
      ring_rd_addr <= '0;
      issue_tag <= '0;
      issue_half <= 1'b0;
      waiting <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      ring_rd_en <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ring_rd_en <= issue;
      waiting <= (state == RUN) && !available;

      if (issue) begin
        ring_rd_addr <= issue_addr[12:1];
        issue_tag.first <= sample_index == 9'd0;
        issue_tag.last <= pass_end;
        issue_tag.group <= group;
        issue_half <= issue_addr[0];
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= PRELOAD;
            preload_left <= 5'(CORRELATORS - 1);
            window_addr <= win_addr;
            window_count <= win_count;
            pass_addr <= win_addr;
            pass_count <= win_count;
            issue_addr <= win_addr;
            issue_count <= win_count;
            sample_index <= '0;
            pass_phase <= '0;
            group <= 1'b0;
          end
        end

        PRELOAD: begin
          preload_left <= preload_left - 5'd1;
          if (preload_left == 5'd0) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (issue) begin
            sample_index <= sample_index + 9'd1;
            if (!pass_end) begin
              issue_addr <= issue_addr_next;
              issue_count <= issue_count + 17'd1;
            end else if (!group_end) begin
              pass_phase <= pass_phase + 7'(CORRELATORS);
              pass_addr <= next_pass_addr;
              pass_count <= next_pass_count;
              issue_addr <= next_pass_addr;
              issue_count <= next_pass_count;
            end else if (!group) begin
              group <= 1'b1;
              pass_phase <= '0;
              pass_addr <= window_addr;
              pass_count <= window_count;
              issue_addr <= window_addr;
              issue_count <= window_count;
            end else begin
              state <= FINISH;
            end
          end
        end

        FINISH: begin
          if (done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (abort || done) begin
      busy <= 1'b0;
    end else if (start && state == IDLE) begin
      busy <= 1'b1;
    end
  end

  // Read latency and sample capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
      sector_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else if (abort) begin
      read_valid <= '0;
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
      sector_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], ring_rd_en};
      capture_valid <= read_valid[2];
      product_valid <= capture_valid;
      sector_valid <= product_valid;
      rotate_valid <= sector_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag[0] <= issue_tag;
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
    read_half <= {read_half[1:0], issue_half};
    capture_tag <= read_tag[2];
    if (read_half[2]) begin
      sample_i <= ring_rd_data[31:24];
      sample_q <= ring_rd_data[23:16];
    end else begin
      sample_i <= ring_rd_data[15:8];
      sample_q <= ring_rd_data[7:0];
    end
  end

  // Constant products
  always_ff @(posedge clk) begin
    product_tag <= capture_tag;
    product_i31 <= (13'(sample_i) <<< 5) - 13'(sample_i);
    product_i29 <= (13'(sample_i) <<< 5) - (13'(sample_i) <<< 1) - 13'(sample_i);
    product_i22 <= (13'(sample_i) <<< 4) + (13'(sample_i) <<< 2) + (13'(sample_i) <<< 1);
    product_i12 <= (13'(sample_i) <<< 3) + (13'(sample_i) <<< 2);
    product_q31 <= (13'(sample_q) <<< 5) - 13'(sample_q);
    product_q29 <= (13'(sample_q) <<< 5) - (13'(sample_q) <<< 1) - 13'(sample_q);
    product_q22 <= (13'(sample_q) <<< 4) + (13'(sample_q) <<< 2) + (13'(sample_q) <<< 1);
    product_q12 <= (13'(sample_q) <<< 3) + (13'(sample_q) <<< 2);
  end

  // Sector sums I x cs + Q x sn, sectors 0 to 7
  always_comb begin
    sector_sum[0] = 14'(product_i31);
    sector_sum[1] = 14'(product_i29) + 14'(product_q12);
    sector_sum[2] = 14'(product_i22) + 14'(product_q22);
    sector_sum[3] = 14'(product_i12) + 14'(product_q29);
    sector_sum[4] = 14'(product_q31);
    sector_sum[5] = 14'(product_q29) - 14'(product_i12);
    sector_sum[6] = 14'(product_q22) - 14'(product_i22);
    sector_sum[7] = 14'(product_q12) - 14'(product_i29);
  end

  always_ff @(posedge clk) begin
    sector_tag <= product_tag;
    for (int t = 0; t < 8; t++) begin
      sector_floor[t] <= sector_sum[t][13:5];
      sector_exact[t] <= sector_sum[t][4:0] == 5'd0;
    end
  end

  // Sectors 8 to 15 are the negated sums. We negate after the shift, using
  // floor(-v / 32) = ~floor(v / 32) + (v mod 32 == 0), to keep the adders at 9 bits.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      sector_value[t] = sector_floor[t];
      sector_value[t + 8] = ~sector_floor[t] + 9'(sector_exact[t]);
    end
  end

  // Four-bin rotator
  // The rotated Q of sector t equals the rotated I of sector t + 4, so both come from one table.
  for (genvar k = 0; k < BINS; k++) begin : g_rotator
    logic [10:0] increment;
    logic [3:0]  sector;
    logic [3:0]  sector_quarter;

    assign increment = 11'(8 * int'(sector_tag.group) + 2 * k) - 11'd7;
    assign sector = bin_phase[k][10:7];
    assign sector_quarter = sector + 4'd4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_phase[k] <= '0;
      end else if (state == IDLE) begin
        bin_phase[k] <= '0;
      end else if (sector_valid) begin
        if (sector_tag.last) begin
          bin_phase[k] <= '0;
        end else begin
          bin_phase[k] <= bin_phase[k] + increment;
        end
      end
    end

    // A bubble rotates to zero, so the accumulators can add every cycle and need no enable.
    always_ff @(posedge clk) begin
      if (sector_valid) begin
        rotated_i[k] <= sector_value[sector];
        rotated_q[k] <= sector_value[sector_quarter];
      end else begin
        rotated_i[k] <= '0;
        rotated_q[k] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    rotate_first <= sector_valid && sector_tag.first;
    rotate_last <= sector_tag.last;
  end

  // Code phase line
  // Correlator j takes the chip of sample n - j, so a shift line of chips serves every bin. Each bin
  // has its own copy to keep the fanout down. The chip index runs on across passes because a pass
  // is four code periods long.
  assign chip_shift = (state == PRELOAD) || rotate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
    end else if (state == IDLE && start) begin
      chip_index <= 7'(129 - CORRELATORS);
    end else if (chip_shift) begin
      chip_index <= chip_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_shift) begin
      for (int k = 0; k < BINS; k++) begin
        chip_line[k] <= {chip_line[k][CORRELATORS-2:0], code[chip_index[6:1]]};
      end
    end
  end

  // Correlator array
  for (genvar k = 0; k < BINS; k++) begin : g_bin
    for (genvar j = 0; j < CORRELATORS; j++) begin : g_correlator
      logic signed [17:0] base_i;
      logic signed [17:0] base_q;
      logic signed [17:0] term_i;
      logic signed [17:0] term_q;

      assign base_i = rotate_first ? 18'sd0 : accumulator_i[k][j];
      assign base_q = rotate_first ? 18'sd0 : accumulator_q[k][j];
      assign term_i = chip_line[k][j] ? -18'(rotated_i[k]) : 18'(rotated_i[k]);
      assign term_q = chip_line[k][j] ? -18'(rotated_q[k]) : 18'(rotated_q[k]);

      always_ff @(posedge clk) begin
        accumulator_i[k][j] <= base_i + term_i;
        accumulator_q[k][j] <= base_q + term_q;
      end

      logic signed [17:0] dump_reg_i;
      logic signed [17:0] dump_reg_q;

      always_ff @(posedge dump_clk[k]) begin
        dump_reg_i <= accumulator_i[k][j];
        dump_reg_q <= accumulator_q[k][j];
      end

      assign dump_i[k][j] = dump_reg_i;
      assign dump_q[k][j] = dump_reg_q;
    end

    clock_gate u_dump_gate (
      .clk         (clk),
      .enable      (dump_enable),
      .test_enable (test_enable),
      .clk_gated   (dump_clk[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_enable <= 1'b0;
    end else if (abort) begin
      dump_enable <= 1'b0;
    end else begin
      dump_enable <= rotate_valid && rotate_last;
    end
  end

  // Dump drain order
  // Two cycles per energy (I, then Q) through one squarer, which leaves at least 320 of the
  // 512 cycles of a pass unused even at 24 correlators.
  assign drain_column_end = (drain_index == INDEX_BITS'(CORRELATORS - 1)) || (drain_phase == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_bin <= '0;
      drain_index <= '0;
      drain_part <= 1'b0;
      drain_phase <= '0;
      drain_pass_phase <= '0;
      drain_group <= 1'b0;
    end else if (abort) begin
      draining <= 1'b0;
    end else if (state == IDLE) begin
      draining <= 1'b0;
      drain_pass_phase <= '0;
      drain_group <= 1'b0;
    end else if (dump_enable) begin
      draining <= 1'b1;
      drain_bin <= '0;
      drain_index <= '0;
      drain_part <= 1'b0;
      drain_phase <= drain_pass_phase;
    end else if (draining) begin
      drain_part <= !drain_part;
      if (drain_part) begin
        if (!drain_column_end) begin
          drain_index <= drain_index + 1'b1;
          drain_phase <= drain_phase + 7'd1;
        end else begin
          drain_index <= '0;
          drain_phase <= drain_pass_phase;
          drain_bin <= drain_bin + 2'd1;
          if (drain_bin == 2'd3) begin
            draining <= 1'b0;
            if (drain_pass_phase == 7'(LAST_PHASE)) begin
              drain_pass_phase <= '0;
              drain_group <= 1'b1;
            end else begin
              drain_pass_phase <= drain_pass_phase + 7'(CORRELATORS);
            end
          end
        end
      end
    end
  end

  // Energy pipeline valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (abort) begin
      operand_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= draining;
      magnitude_valid <= operand_valid;
      partial_valid <= magnitude_valid;
      square_valid <= partial_valid;
      sum_valid <= square_valid && square_part;
    end
  end

  // Operand select
  always_ff @(posedge clk) begin
    operand_part <= drain_part;
    operand_tag.final_energy <= drain_group && drain_pass_phase == 7'(LAST_PHASE) && drain_bin == 2'd3 && drain_column_end;
    operand_tag.address <= {drain_group, drain_bin, drain_phase[6:1]};
    operand_tag.odd <= drain_phase[0];
    if (drain_part) begin
      operand <= dump_q[drain_bin][drain_index];
    end else begin
      operand <= dump_i[drain_bin][drain_index];
    end
  end

  // Magnitude
  // |A| stays below 2^17 because a rotated sample is at most 176 in size and a pass adds 512.
  always_ff @(posedge clk) begin
    magnitude_tag <= operand_tag;
    magnitude_part <= operand_part;
    if (operand[17]) begin
      magnitude <= 17'(-operand);
    end else begin
      magnitude <= 17'(operand);
    end
  end

  // Squarer in two stages: 8 x 8, 8 x 9 and 9 x 9 partial products, then one sum
  always_ff @(posedge clk) begin
    partial_tag <= magnitude_tag;
    partial_part <= magnitude_part;
    partial_high <= 16'(magnitude[16:9]) * 16'(magnitude[16:9]);
    partial_cross <= 17'(magnitude[16:9]) * 17'(magnitude[8:0]);
    partial_low <= 18'(magnitude[8:0]) * 18'(magnitude[8:0]);
  end

  always_ff @(posedge clk) begin
    square_tag <= partial_tag;
    square_part <= partial_part;
    square <= {partial_high, partial_low} + (34'(partial_cross) << 10);
  end

  // I squared plus Q squared, shifted by 16 and saturated
  always_ff @(posedge clk) begin
    if (square_valid && !square_part) begin
      square_held <= square;
    end
    sum_tag <= square_tag;
    sum_high_i <= square_held[33:16];
    sum_high_q <= square[33:16];
    sum_carry <= square_held[15:0] > ~square[15:0];
  end

  assign energy_sum = 19'(sum_high_i) + 19'(sum_high_q) + 19'(sum_carry);

  always_ff @(posedge clk) begin
    if (energy_sum[18:16] != 3'd0) begin
      grid_energy <= 16'hFFFF;
    end else begin
      grid_energy <= energy_sum[15:0];
    end
  end

  // Grid write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_wr_en <= 1'b0;
      grid_wr_addr <= '0;
      grid_odd <= 1'b0;
      grid_final <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      grid_wr_en <= 1'b0;
      grid_final <= 1'b0;
      done <= 1'b0;
    end else begin
      grid_wr_en <= sum_valid;
      if (sum_valid) begin
        grid_wr_addr <= sum_tag.address;
        grid_odd <= sum_tag.odd;
        grid_final <= sum_tag.final_energy;
      end
      done <= grid_wr_en && grid_final;
    end
  end

  assign grid_wr_data = {grid_energy, grid_energy};
  assign grid_wr_mask = grid_odd ? 32'hFFFF_0000 : 32'h0000_FFFF;

endmodule
