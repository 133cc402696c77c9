// Each sample is registered at the port, and the even sample of a pair waits until the odd one arrives, when the
// word is written to the ring. Start events from the network-clock timer are stamped with the current sample count
// and ring position and leave towards the core as burst descriptors. A stop request is granted only while no burst
// window is open and nothing is queued between the timer, the front end and the core.
module fe_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_stop_req,
  input  logic        window_level,
  input  logic        start_empty,
  input  logic [40:0] start_data,
  output logic        start_pop,
  output logic        ring_wr_en,
  output logic [11:0] ring_wr_addr,
  output logic [31:0] ring_wr_data,
  output logic [15:0] write_count_gray,
  output logic        desc_wr_en,
  output logic [70:0] desc_wr_data,
  input  logic        desc_full,
  output logic        fe_stop_ack
);

  localparam logic [12:0] RING_LAST = 13'd6143;

  // Port registers
  logic        sample_valid;
  logic [15:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_valid) begin
      sample <= {fe_i, fe_q};
    end
  end

  // Sample count and ring position
  logic [16:0] sample_count;
  logic [12:0] ring_position;
  logic [15:0] even_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      ring_position <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 17'd1;
      ring_position <= (ring_position == RING_LAST) ? 13'd0 : ring_position + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && !ring_position[0]) begin
      even_sample <= sample;
    end
  end

  // Ring write on the odd sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_en <= 1'b0;
      ring_wr_addr <= '0;
    end else begin
      ring_wr_en <= sample_valid & ring_position[0];
      if (sample_valid && ring_position[0]) begin
        ring_wr_addr <= ring_position[12:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && ring_position[0]) begin
      ring_wr_data <= {sample, even_sample};
    end
  end

  // Word count
  // The count moves on the edge at which the macro takes the word, so the core never sees a word before it is in
  // the ring.
  logic [15:0] word_count;
  logic [15:0] word_count_next;

  assign word_count_next = word_count + 16'(ring_wr_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      write_count_gray <= '0;
    end else begin
      word_count <= word_count_next;
      write_count_gray <= word_count_next ^ (word_count_next >> 1);
    end
  end

  // Start events
  logic descriptor_pending;
  logic window_load;
  logic take;
  logic event_late;
  logic lost;

  assign take = ~start_empty & ~descriptor_pending & ~start_pop;
  assign event_late = start_data[40];
  assign lost = event_late | fe_stop_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pop <= 1'b0;
      window_load <= 1'b0;
    end else begin
      start_pop <= take;
      window_load <= take & ~lost;
    end
  end

  // Descriptor: lost, tick, code, nsym, marker count, marker address
  always_ff @(posedge clk) begin
    if (take) begin
      desc_wr_data <= {lost, start_data[39:0], sample_count, ring_position};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_pending <= 1'b0;
      desc_wr_en <= 1'b0;
    end else begin
      desc_wr_en <= 1'b0;
      if (take) begin
        descriptor_pending <= 1'b1;
      end else if (descriptor_pending && !desc_full) begin
        descriptor_pending <= 1'b0;
        desc_wr_en <= 1'b1;
      end
    end
  end

  // Burst window
  // It stays open until the word holding sample marker + 512 + 128 nsym + 79 is in the ring, which is when the
  // written sample count reaches marker + 592 + 128 nsym.
  logic [16:0] marker_count;
  logic [4:0]  marker_nsym;
  logic [5:0]  window_blocks;
  logic [16:0] window_end;
  logic        window_reached;
  logic        window_open;

  assign marker_count = desc_wr_data[29:13];
  assign marker_nsym = desc_wr_data[34:30];
  assign window_blocks = {1'b0, marker_nsym} + 6'd4;
  assign window_reached = $signed({word_count, 1'b0} - window_end) >= 17'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_end <= '0;
      window_open <= 1'b0;
    end else if (window_load) begin
      window_end <= marker_count + {4'd0, window_blocks, 7'd80};
      window_open <= 1'b1;
    end else if (window_open && window_reached) begin
      window_open <= 1'b0;
    end
  end

  // Stop handshake
  logic quiet;

  assign quiet = ~window_level & ~window_open & ~window_load & start_empty & ~start_pop & ~descriptor_pending
               & ~desc_wr_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_stop_ack <= 1'b0;
    end else begin
      fe_stop_ack <= fe_stop_req & (fe_stop_ack | quiet);
    end
  end

endmodule
