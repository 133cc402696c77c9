// Burst sequencer of the core. It takes one burst descriptor at a time, latches the code and loop
// settings from its configuration copy, and runs the search, the peak picker and tracking in turn
// while it owns the ring read port. It sends the six header beats on the decoder link and watches
// the write count, so that a burst whose oldest needed sample gets overwritten ends as overrun.
module burst_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor queue
  input  logic        desc_empty,
  input  logic [70:0] desc_data,
  output logic        desc_pop,

  // configuration queue
  input  logic        cfg_rst_n,
  input  logic        cfg_empty,
  input  logic [37:0] cfg_data,
  output logic        cfg_pop,

  // ring writer
  input  logic [15:0] write_count_gray,
  input  logic        ring_rst_n,
  output logic [16:0] write_count,

  // ring read port
  output logic        ring_rd_en,
  output logic [11:0] ring_rd_addr,
  input  logic [31:0] ring_rd_data,

  // common to the units
  output logic [63:0] code,
  output logic        abort,

  // search engine
  output logic        search_start,
  output logic [12:0] search_win_addr,
  output logic [16:0] search_win_count,
  input  logic        search_ring_rd_en,
  input  logic [11:0] search_ring_rd_addr,
  output logic [31:0] search_ring_rd_data,
  input  logic        search_busy,
  input  logic        search_waiting,
  input  logic        search_done,
  output logic        grid_sel,

  // peak picker
  output logic        peak_start,
  output logic [7:0]  peak_threshold,
  input  logic        peak_busy,
  input  logic        peak_done,
  input  logic        peak_detected,
  input  logic [2:0]  peak_bin,
  input  logic [6:0]  peak_phase,

  // tracking
  output logic        track_start,
  output logic [12:0] track_start_addr,
  output logic [16:0] track_start_count,
  output logic [4:0]  track_nsym,
  output logic [3:0]  track_kp,
  output logic [3:0]  track_kf,
  output logic [3:0]  track_kt,
  output logic [3:0]  track_shift,
  input  logic        track_ring_rd_en,
  input  logic [11:0] track_ring_rd_addr,
  output logic [31:0] track_ring_rd_data,
  input  logic        track_preamble_done,
  input  logic [15:0] track_freq,
  input  logic [4:0]  track_adj,
  input  logic [16:0] track_position,
  input  logic        track_busy,
  input  logic        track_waiting,
  input  logic        track_done,

  // header port of the decoder link
  output logic        hdr_valid,
  output logic [15:0] hdr_data,
  output logic        hdr_last,
  input  logic        hdr_ready,

  // status
  output logic        busy,
  output logic [15:0] count_headers,
  output logic [15:0] count_detected,
  output logic [15:0] count_lost,
  output logic [15:0] count_overruns,
  output logic [16:0] burst_cycles
);

  localparam logic [16:0] SEARCH_LEAD   = 17'd64;
  localparam logic [12:0] RING_SAMPLES  = 13'd6144;
  localparam logic [16:0] OVERRUN_LIMIT = 17'd6080;
  localparam logic [2:0]  LAST_BEAT     = 3'd5;
  localparam logic [2:0]  STATUS_BEAT   = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    SEARCH,
    PEAK,
    SEED_SUM,
    SEED_WRAP,
    TRACK,
    FINISH
  } state_t;

  state_t state;

  // Configuration copy
  logic [7:0]  detect_threshold;
  logic [15:0] loop_fields;
  logic [31:0] code_words [16];
  logic [5:0]  cfg_index;
  logic [31:0] cfg_value;

  assign cfg_index = cfg_data[37:32];
  assign cfg_value = cfg_data[31:0];

  // The copy takes every entry as soon as it shows, one a cycle.
  assign cfg_pop = !cfg_empty;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      detect_threshold <= 8'hA0;
      loop_fields <= 16'h7482;
      for (int i = 0; i < 16; i++) begin
        code_words[i] <= '0;
      end
    end else if (!cfg_empty) begin
      if (cfg_index == 6'h08) begin
        detect_threshold <= cfg_value[7:0];
      end
      if (cfg_index == 6'h09) begin
        loop_fields <= cfg_value[15:0];
      end
      if (cfg_index[5:4] == 2'b01) begin
        code_words[cfg_index[3:0]] <= cfg_value;
      end
    end
  end

  // Write count in samples
  logic [15:0] write_words;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_words[i] = ^(write_count_gray >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= {write_words, 1'b0};
    end
  end

  // A front-end reset asserts ring_rst_n asynchronously, so it is synchronized before we look at it.
  logic ring_running;

  sync_bit u_ring_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  // Ring read port
  logic track_owns_ring;

  assign ring_rd_en = track_owns_ring ? track_ring_rd_en : search_ring_rd_en;
  assign ring_rd_addr = track_owns_ring ? track_ring_rd_addr : search_ring_rd_addr;
  assign search_ring_rd_data = ring_rd_data;
  assign track_ring_rd_data = ring_rd_data;

  // Burst descriptor
  logic        burst_lost;
  logic [31:0] burst_tick;
  logic [2:0]  burst_code;
  logic [16:0] marker_count;
  logic [12:0] marker_addr;

  // Header fields
  logic        flag_detected;
  logic        flag_overrun;
  logic [15:0] header_freq;
  logic [15:0] header_offsets;
  logic        header_closes_burst;
  logic        header_started;
  logic        header_request;
  logic        status_request;
  logic        status_owed;
  logic [7:0]  start_offset;

  assign start_offset = {1'b0, peak_phase} - 8'd64;

  // Overrun check
  logic        track_running;
  logic        track_finished;
  logic [16:0] oldest_needed;
  logic [16:0] write_distance;
  logic        distance_valid;
  logic        distance_over;
  logic        sample_check;
  logic        overrun;

  assign oldest_needed = track_running ? track_position : search_win_count;

  always_comb begin
    case (state)
      SEARCH,
      PEAK,
      SEED_SUM,
      SEED_WRAP: sample_check = 1'b1;
      TRACK: sample_check = !track_finished && !(header_started && track_nsym == 5'd0);
      default: sample_check = 1'b0;
    endcase
  end

  // The distance is a 17-bit signed value, and only a non-negative one can reach the limit. The
  // subtraction and the comparison take a cycle each, which the 64-sample guard easily covers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_distance <= '0;
      distance_valid <= 1'b0;
      distance_over <= 1'b0;
    end else begin
      write_distance <= write_count - oldest_needed;
      distance_valid <= sample_check;
      distance_over <= distance_valid && sample_check && !write_distance[16] && write_distance >= OVERRUN_LIMIT;
    end
  end

  assign overrun = sample_check && (!ring_running || distance_over);

  // Burst cycle count
  logic        counting;
  logic [16:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (state == WINDOW) begin
      cycle_count <= '0;
    end else if (counting && !search_waiting && !track_waiting && !(&cycle_count)) begin
      cycle_count <= cycle_count + 17'd1;
    end
  end

  // Sequence
  logic        header_idle;
  logic [13:0] seed_addr_sum;

  assign header_idle = !header_request && !status_request && !hdr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      desc_pop <= 1'b0;
      burst_lost <= 1'b0;
      burst_tick <= '0;
      burst_code <= '0;
      track_nsym <= '0;
      marker_count <= '0;
      marker_addr <= '0;
      search_win_addr <= '0;
      search_win_count <= '0;
      code <= '0;
      peak_threshold <= '0;
      track_kp <= '0;
      track_kf <= '0;
      track_kt <= '0;
      track_shift <= '0;
      grid_sel <= 1'b0;
      search_start <= 1'b0;
      peak_start <= 1'b0;
      track_start <= 1'b0;
      abort <= 1'b0;
      track_owns_ring <= 1'b0;
      track_running <= 1'b0;
      track_finished <= 1'b0;
      seed_addr_sum <= '0;
      track_start_addr <= '0;
      track_start_count <= '0;
      flag_detected <= 1'b0;
      flag_overrun <= 1'b0;
      header_freq <= '0;
      header_offsets <= '0;
      header_closes_burst <= 1'b0;
      header_started <= 1'b0;
      header_request <= 1'b0;
      status_request <= 1'b0;
      status_owed <= 1'b0;
      counting <= 1'b0;
      burst_cycles <= '0;
    end else begin
      desc_pop <= 1'b0;
      search_start <= 1'b0;
      peak_start <= 1'b0;
      track_start <= 1'b0;
      abort <= 1'b0;
      header_request <= 1'b0;
      status_request <= 1'b0;

      if (track_start) begin
        track_running <= 1'b1;
      end

      if (overrun) begin
        // Every unit takes the abort, running or not. The header still owed leaves with the overrun
        // flag, and one that has already started gets a status beat after it.
        abort <= 1'b1;
        counting <= 1'b0;
        burst_cycles <= cycle_count;
        if (header_started) begin
          status_owed <= 1'b1;
        end else begin
          flag_overrun <= 1'b1;
          header_freq <= '0;
          header_offsets <= '0;
          header_closes_burst <= 1'b1;
          header_request <= 1'b1;
          header_started <= 1'b1;
        end
        state <= FINISH;
      end else begin
        case (state)
          IDLE: begin
            if (!desc_empty && ring_running) begin
              desc_pop <= 1'b1;
              busy <= 1'b1;
              burst_lost <= desc_data[70];
              burst_tick <= desc_data[69:38];
              burst_code <= desc_data[37:35];
              track_nsym <= desc_data[34:30];
              marker_count <= desc_data[29:13];
              marker_addr <= desc_data[12:0];
              flag_detected <= 1'b0;
              flag_overrun <= 1'b0;
              header_freq <= '0;
              header_offsets <= '0;
              header_closes_burst <= 1'b1;
              header_started <= 1'b0;
              status_owed <= 1'b0;
              track_finished <= 1'b0;
              if (desc_data[70]) begin
                header_request <= 1'b1;
                header_started <= 1'b1;
                state <= FINISH;
              end else begin
                state <= WINDOW;
              end
            end
          end

          WINDOW: begin
            search_win_count <= marker_count - SEARCH_LEAD;
            if (marker_addr >= 13'(SEARCH_LEAD)) begin
              search_win_addr <= marker_addr - 13'(SEARCH_LEAD);
            end else begin
              search_win_addr <= marker_addr + (RING_SAMPLES - 13'(SEARCH_LEAD));
            end
            code <= {code_words[{burst_code, 1'b1}], code_words[{burst_code, 1'b0}]};
            peak_threshold <= detect_threshold;
            track_kp <= loop_fields[3:0];
            track_kf <= loop_fields[7:4];
            track_kt <= loop_fields[11:8];
            track_shift <= loop_fields[15:12];
            grid_sel <= !grid_sel;
            track_owns_ring <= 1'b0;
            track_running <= 1'b0;
            counting <= 1'b1;
            search_start <= 1'b1;
            state <= SEARCH;
          end

          SEARCH: begin
            if (search_done) begin
              peak_start <= 1'b1;
              state <= PEAK;
            end
          end

          PEAK: begin
            if (peak_done) begin
              flag_detected <= peak_detected;
              if (peak_detected) begin
                state <= SEED_SUM;
              end else begin
                header_offsets <= {peak_bin, 5'd0, start_offset};
                header_request <= 1'b1;
                header_started <= 1'b1;
                counting <= 1'b0;
                burst_cycles <= cycle_count;
                state <= FINISH;
              end
            end
          end

          SEED_SUM: begin
            seed_addr_sum <= {1'b0, search_win_addr} + {7'd0, peak_phase};
            track_start_count <= search_win_count + {10'd0, peak_phase};
            state <= SEED_WRAP;
          end

          SEED_WRAP: begin
            if (seed_addr_sum >= {1'b0, RING_SAMPLES}) begin
              track_start_addr <= 13'(seed_addr_sum - {1'b0, RING_SAMPLES});
            end else begin
              track_start_addr <= seed_addr_sum[12:0];
            end
            track_owns_ring <= 1'b1;
            track_start <= 1'b1;
            state <= TRACK;
          end

          TRACK: begin
            if (track_preamble_done && !header_started) begin
              header_freq <= track_freq;
              header_offsets <= {peak_bin, track_adj, start_offset};
              header_closes_burst <= track_nsym == 5'd0;
              header_request <= 1'b1;
              header_started <= 1'b1;
            end
            if (track_done) begin
              track_finished <= 1'b1;
            end
            // With no payload, tracking may report done before its last preamble update.
            if ((track_done || track_finished) && (track_preamble_done || header_started)) begin
              counting <= 1'b0;
              burst_cycles <= cycle_count;
              state <= FINISH;
            end
          end

          FINISH: begin
            if (status_owed && header_idle) begin
              status_request <= 1'b1;
              status_owed <= 1'b0;
            end else if (!status_owed && header_idle && !search_busy && !peak_busy && !track_busy) begin
              busy <= 1'b0;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Header beats
  logic [2:0]  beat;
  logic [2:0]  next_beat;
  logic [15:0] first_word;
  logic [15:0] status_word;
  logic [15:0] next_word;

  assign first_word = {flag_detected, burst_lost, flag_overrun, 1'b0, burst_code, 4'd0, track_nsym};
  assign status_word = {1'b1, 1'b0, 1'b1, 1'b0, burst_code, 4'd0, track_nsym};
  assign next_beat = beat + 3'd1;

  always_comb begin
    case (next_beat)
      3'd1: next_word = burst_tick[31:16];
      3'd2: next_word = burst_tick[15:0];
      3'd3: next_word = header_freq;
      3'd4: next_word = header_offsets;
      default: next_word = marker_count[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_data <= '0;
      hdr_last <= 1'b0;
      beat <= '0;
    end else if (header_request) begin
      hdr_valid <= 1'b1;
      hdr_data <= first_word;
      hdr_last <= 1'b0;
      beat <= '0;
    end else if (status_request) begin
      hdr_valid <= 1'b1;
      hdr_data <= status_word;
      hdr_last <= 1'b1;
      beat <= STATUS_BEAT;
    end else if (hdr_valid && hdr_ready) begin
      // hdr_valid stays high through the header, so no symbol can slip in between its beats.
      if (beat == LAST_BEAT || beat == STATUS_BEAT) begin
        hdr_valid <= 1'b0;
        hdr_last <= 1'b0;
      end else begin
        hdr_data <= next_word;
        hdr_last <= next_beat == LAST_BEAT && header_closes_burst;
        beat <= next_beat;
      end
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_headers <= '0;
      count_detected <= '0;
      count_lost <= '0;
      count_overruns <= '0;
    end else begin
      if (hdr_valid && hdr_ready && beat == LAST_BEAT) begin
        count_headers <= count_headers + 16'd1;
      end
      if (state == PEAK && peak_done && peak_detected && !overrun) begin
        count_detected <= count_detected + 16'd1;
      end
      if (desc_pop && burst_lost) begin
        count_lost <= count_lost + 16'd1;
      end
      if (overrun) begin
        count_overruns <= count_overruns + 16'd1;
      end
    end
  end

endmodule
