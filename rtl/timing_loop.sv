// Early-late chip-timing loop: timing fraction tau and sample adjustment adj
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  // abort is the units' shared port name and only clashes with a C++ library word
  /* verilator lint_off SYMRSVDWORD */
  input  logic               abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic signed [17:0] tau_seed,
  input  logic [3:0]         kt,
  input  logic               update,
  input  logic signed [14:0] early_i,
  input  logic signed [14:0] early_q,
  input  logic signed [14:0] early_negated_i,
  input  logic signed [14:0] early_negated_q,
  input  logic signed [14:0] late_i,
  input  logic signed [14:0] late_q,
  input  logic signed [14:0] late_negated_i,
  input  logic signed [14:0] late_negated_q,
  output logic               move_back,
  output logic               move_ahead,
  output logic               ready,
  output logic signed [4:0]  adj,
  output logic               adjusted
);

  localparam logic signed [18:0] ONE_SAMPLE = 19'sd4096;

  logic               level_valid;
  logic               error_valid;
  logic [15:0]        early_level;
  logic [15:0]        late_level;
  logic signed [16:0] error;
  logic signed [17:0] tau;
  logic signed [18:0] total;
  logic               later;
  logic               earlier;

  // magnitudes by multiplexer, then one adder each
  logic [14:0] early_magnitude_i;
  logic [14:0] early_magnitude_q;
  logic [14:0] late_magnitude_i;
  logic [14:0] late_magnitude_q;

  assign early_magnitude_i = early_i[14] ? early_negated_i : early_i;
  assign early_magnitude_q = early_q[14] ? early_negated_q : early_q;
  assign late_magnitude_i = late_i[14] ? late_negated_i : late_i;
  assign late_magnitude_q = late_q[14] ? late_negated_q : late_q;

  // tau step and sample decision
  logic signed [16:0] error_scaled;
  logic signed [18:0] total_next;
  logic               later_next;
  logic               earlier_next;

  assign error_scaled = error >>> kt;
  assign total_next = 19'(tau) + 19'(error_scaled);
  assign later_next = total_next >= ONE_SAMPLE;
  assign earlier_next = total_next <= -ONE_SAMPLE;

  // saturate to 18 bits, then move by one sample
  logic signed [18:0] tau_saturated;
  logic signed [17:0] tau_moved;

  always_comb begin
    if (total > 19'sd131071) begin
      tau_saturated = 19'sd131071;
    end else if (total < -19'sd131072) begin
      tau_saturated = -19'sd131072;
    end else begin
      tau_saturated = total;
    end
    if (later) begin
      tau_moved = 18'(tau_saturated - ONE_SAMPLE);
    end else if (earlier) begin
      tau_moved = 18'(tau_saturated + ONE_SAMPLE);
    end else begin
      tau_moved = 18'(tau_saturated);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      error_valid <= 1'b0;
      ready <= 1'b0;
      adjusted <= 1'b0;
      move_back <= 1'b0;
      move_ahead <= 1'b0;
      tau <= 18'sd0;
      adj <= 5'sd0;
    end else if (start) begin
      level_valid <= 1'b0;
      error_valid <= 1'b0;
      ready <= 1'b0;
      adjusted <= 1'b0;
      move_back <= 1'b0;
      move_ahead <= 1'b0;
      tau <= tau_seed;
      adj <= 5'sd0;
    end else if (abort) begin
      level_valid <= 1'b0;
      error_valid <= 1'b0;
      ready <= 1'b0;
      adjusted <= 1'b0;
    end else begin
      level_valid <= update;
      error_valid <= level_valid;
      ready <= error_valid;
      adjusted <= ready;
      if (error_valid) begin
        move_back <= later_next && adj != -5'sd16;
        move_ahead <= earlier_next && adj != 5'sd15;
      end
      if (ready) begin
        tau <= tau_moved;
        adj <= adj + {{4{move_back}}, move_back | move_ahead};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      early_level <= 16'(early_magnitude_i) + 16'(early_magnitude_q);
      late_level <= 16'(late_magnitude_i) + 16'(late_magnitude_q);
    end
    if (level_valid) begin
      error <= 17'(early_level) - 17'(late_level);
    end
    if (error_valid) begin
      total <= total_next;
      later <= later_next;
      earlier <= earlier_next;
    end
  end

endmodule
