// The timer counts network-clock ticks and moves the head of the time-plan queue into a local entry register. It
// raises the wake and window levels once the time reaches the entry's tick less each lead, and at the tick itself
// pushes a start event towards the front end, flagged late when the tick had already passed. The window level is held
// for three ticks after each start so the front end sees the queued event before the level drops.
module ncr_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tp_empty,
  input  logic [39:0] tp_data,
  output logic        tp_pop,
  input  logic [15:0] window_lead,
  input  logic [15:0] wake_lead,
  output logic        window_level,
  output logic        wake_level,
  output logic        start_wr_en,
  output logic [40:0] start_wr_data,
  input  logic        start_full,
  output logic [31:0] time_now,
  output logic        plan_idle
);

  // Network time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

  // Entry register
  logic        entry_valid;
  logic        entry_ready;
  logic [39:0] entry;
  logic [31:0] entry_tick;
  logic        load;
  logic        issue;

  assign entry_tick = entry[39:8];
  assign load = ~entry_valid & ~tp_empty & ~tp_pop;

  always_ff @(posedge clk) begin
    if (load) begin
      entry <= tp_data;
    end
  end

  // Lead marks, taken once per entry
  // The leads are written from hclk without a synchronizer and may only change while the plan is idle, so they are
  // sampled one tick after an entry arrives and not again.
  logic [31:0] window_mark;
  logic [31:0] wake_mark;

  always_ff @(posedge clk) begin
    if (entry_valid && !entry_ready) begin
      window_mark <= entry_tick - {16'd0, window_lead};
      wake_mark <= entry_tick - {16'd0, wake_lead};
    end
  end

  // Comparisons as signed 32-bit differences
  function automatic logic reached(input logic [31:0] now, input logic [31:0] mark);
    return $signed(now - mark) >= 32'sd0;
  endfunction

  logic tick_due;
  logic tick_passed;
  logic window_due;
  logic wake_due;

  assign tick_due = reached(time_now, entry_tick);
  assign tick_passed = tick_due & (time_now != entry_tick);
  assign window_due = reached(time_now, window_mark);
  assign wake_due = reached(time_now, wake_mark);
  assign issue = entry_ready & tick_due & ~start_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_ready <= 1'b0;
      tp_pop <= 1'b0;
    end else begin
      tp_pop <= load;
      if (load) begin
        entry_valid <= 1'b1;
      end else if (issue) begin
        entry_valid <= 1'b0;
      end
      entry_ready <= entry_valid & ~issue;
    end
  end

  // Start event: late, tick, code, nsym
  always_ff @(posedge clk) begin
    if (issue) begin
      start_wr_data <= {tick_passed, entry};
    end
  end

  // Levels
  logic [1:0] start_recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_wr_en <= 1'b0;
      start_recent <= '0;
      window_level <= 1'b0;
      wake_level <= 1'b0;
      plan_idle <= 1'b1;
    end else begin
      start_wr_en <= issue;
      start_recent <= {start_recent[0], start_wr_en};
      window_level <= (entry_ready & window_due) | start_wr_en | (|start_recent);
      wake_level <= entry_ready & ~issue & wake_due;
      plan_idle <= tp_empty & ~entry_valid & ~window_level & ~start_wr_en;
    end
  end

endmodule
