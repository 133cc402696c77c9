// Detection and tracking seeds from the search grid.
// The picker reads the 512 grid words in address order, keeping the largest energy (the first one
// wins a tie) and the sum of all 1,024. It then reads the four neighbours of the peak while a
// shift-add multiplier forms mean x threshold, and compares that with 128 times the peak.
module peak_picker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  threshold,
  // abort is also a C library name, which matters only to the C++ that Verilator writes
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        grid_rd_en,
  output logic [8:0]  grid_rd_addr,
  input  logic [31:0] grid_rd_data,
  output logic        busy,
  output logic        done,
  output logic        detected,
  output logic [2:0]  peak_bin,
  output logic [6:0]  peak_phase,
  output logic [15:0] freq_seed,
  output logic [17:0] tau_seed
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SCAN_FLUSH,
    NEIGHBOURS,
    SETTLE,
    DECIDE
  } state_t;

  state_t state;

  logic [8:0]  scan_addr;
  logic [3:0]  read_valid;
  logic [3:0]  read_neighbour;
  logic [3:0]  read_in_range;
  logic [3:0]  read_odd;

  // Scan
  logic        word_valid;
  logic [8:0]  word_addr;
  logic [15:0] candidate;
  logic        candidate_odd;
  logic [16:0] pair_sum;
  logic [15:0] peak_energy;
  logic [9:0]  peak_index;
  logic [16:0] sum_low;
  logic        sum_carry;
  logic [8:0]  sum_high;
  logic [19:0] mean;

  // Neighbours
  logic [1:0]  neighbour;
  logic        neighbour_in_range;
  logic [2:0]  neighbour_bin;
  logic [6:0]  neighbour_phase;
  logic        neighbour_valid;
  logic [1:0]  returned;
  logic [15:0] returned_energy;
  logic [15:0] held_energy;
  logic [15:0] bin_increment;

  // Mean x threshold
  logic [3:0]  multiply_left;
  logic [19:0] product_high;
  logic [7:0]  product_low;
  logic [20:0] product_step;

  logic [15:0] grid_low;
  logic [15:0] grid_high;

  assign grid_low = grid_rd_data[15:0];
  assign grid_high = grid_rd_data[31:16];
  assign peak_bin = peak_index[9:7];
  assign peak_phase = peak_index[6:0];
  assign mean = {sum_high, sum_low[16:6]};

  // Neighbour addresses: higher bin, lower bin, earlier phase, later phase
  always_comb begin
    neighbour_bin = peak_bin;
    neighbour_phase = peak_phase;
    neighbour_in_range = 1'b1;
    case (neighbour)
      2'd0: begin
        neighbour_bin = peak_bin + 3'd1;
        neighbour_in_range = peak_bin != 3'd7;
      end
      2'd1: begin
        neighbour_bin = peak_bin - 3'd1;
        neighbour_in_range = peak_bin != 3'd0;
      end
      2'd2: begin
        neighbour_phase = peak_phase - 7'd1;
        neighbour_in_range = peak_phase != 7'd0;
      end
      default: begin
        neighbour_phase = peak_phase + 7'd1;
        neighbour_in_range = peak_phase != 7'd127;
      end
    endcase
  end

  // Sequencer and grid reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_addr <= '0;
      neighbour <= '0;
      grid_rd_en <= 1'b0;
      grid_rd_addr <= '0;
      read_valid <= '0;
      read_neighbour <= '0;
      read_in_range <= '0;
      read_odd <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      grid_rd_en <= 1'b0;
      read_valid <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      grid_rd_en <= 1'b0;
      done <= 1'b0;
      read_valid[0] <= 1'b0;
      read_valid[3:1] <= read_valid[2:0];
      read_neighbour[3:1] <= read_neighbour[2:0];
      read_in_range[3:1] <= read_in_range[2:0];
      read_odd[3:1] <= read_odd[2:0];

      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            scan_addr <= '0;
            busy <= 1'b1;
          end
        end

        SCAN: begin
          grid_rd_en <= 1'b1;
          grid_rd_addr <= scan_addr;
          read_valid[0] <= 1'b1;
          read_neighbour[0] <= 1'b0;
          read_in_range[0] <= 1'b1;
          read_odd[0] <= 1'b0;
          scan_addr <= scan_addr + 9'd1;
          if (scan_addr == 9'd511) begin
            state <= SCAN_FLUSH;
          end
        end

        // Wait for the last word to reach the peak and the sum
        SCAN_FLUSH: begin
          if (read_valid == 4'd0 && !word_valid) begin
            state <= NEIGHBOURS;
            neighbour <= '0;
          end
        end

        NEIGHBOURS: begin
          grid_rd_en <= neighbour_in_range;
          grid_rd_addr <= {neighbour_bin, neighbour_phase[6:1]};
          read_valid[0] <= 1'b1;
          read_neighbour[0] <= 1'b1;
          read_in_range[0] <= neighbour_in_range;
          read_odd[0] <= neighbour_phase[0];
          neighbour <= neighbour + 2'd1;
          if (neighbour == 2'd3) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (read_valid == 4'd0 && multiply_left == 4'd0) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Word compare and pair sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (abort) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid[3] && !read_neighbour[3];
    end
  end

  always_ff @(posedge clk) begin
    if (grid_high > grid_low) begin
      candidate <= grid_high;
      candidate_odd <= 1'b1;
    end else begin
      candidate <= grid_low;
      candidate_odd <= 1'b0;
    end
    pair_sum <= {1'b0, grid_low} + {1'b0, grid_high};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_addr <= '0;
    end else if (state == IDLE) begin
      word_addr <= '0;
    end else if (word_valid) begin
      word_addr <= word_addr + 9'd1;
    end
  end

  // Peak and energy sum
  // The sum splits at bit 17, and the high part takes the carry one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_energy <= '0;
      peak_index <= '0;
      sum_low <= '0;
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else if (state == IDLE && start) begin
      peak_energy <= '0;
      peak_index <= '0;
      sum_low <= '0;
      sum_carry <= 1'b0;
      sum_high <= '0;
    end else begin
      sum_high <= sum_high + 9'(sum_carry);
      if (word_valid) begin
        {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, pair_sum};
        if (candidate > peak_energy) begin
          peak_energy <= candidate;
          peak_index <= {word_addr, candidate_odd};
        end
      end else begin
        sum_carry <= 1'b0;
      end
    end
  end

  // Mean x threshold, one bit of the threshold per cycle
  assign product_step = {1'b0, product_high} + (product_low[0] ? {1'b0, mean} : 21'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_left <= '0;
      product_high <= '0;
      product_low <= '0;
    end else if (abort) begin
      multiply_left <= '0;
    end else if (state == SCAN_FLUSH && read_valid == 4'd0 && !word_valid) begin
      multiply_left <= 4'd8;
      product_high <= '0;
      product_low <= threshold;
    end else if (multiply_left != 4'd0) begin
      multiply_left <= multiply_left - 4'd1;
      product_high <= product_step[20:1];
      product_low <= {product_step[0], product_low[7:1]};
    end
  end

  // Neighbour energies and seeds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_valid <= 1'b0;
    end else if (abort) begin
      neighbour_valid <= 1'b0;
    end else begin
      neighbour_valid <= read_valid[3] && read_neighbour[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!read_in_range[3]) begin
      returned_energy <= '0;
    end else if (read_odd[3]) begin
      returned_energy <= grid_high;
    end else begin
      returned_energy <= grid_low;
    end
  end

  assign bin_increment = 16'({peak_bin, 6'd0}) - 16'd224;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
      held_energy <= '0;
      freq_seed <= '0;
      tau_seed <= '0;
      detected <= 1'b0;
    end else if (state == IDLE && start) begin
      returned <= '0;
      detected <= 1'b0;
    end else begin
      if (neighbour_valid) begin
        returned <= returned + 2'd1;
        if (!returned[0]) begin
          held_energy <= returned_energy;
        end else if (!returned[1]) begin
          if (held_energy > returned_energy) begin
            freq_seed <= bin_increment + 16'd16;
          end else if (returned_energy > held_energy) begin
            freq_seed <= bin_increment - 16'd16;
          end else begin
            freq_seed <= bin_increment;
          end
        end else begin
          if (held_energy > returned_energy) begin
            tau_seed <= 18'sd2048;
          end else if (returned_energy > held_energy) begin
            tau_seed <= -18'sd2048;
          end else begin
            tau_seed <= '0;
          end
        end
      end
      if (state == DECIDE) begin
        detected <= {5'd0, peak_energy, 7'd0} > {product_high, product_low};
      end
    end
  end

endmodule
