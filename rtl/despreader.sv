// One despreader: a 32-step complex partial sum and its negation
module despreader (
  input  logic               clk,
  input  logic               enable,
  input  logic               restart,
  input  logic               chip,
  input  logic signed [8:0]  y_i,
  input  logic signed [8:0]  y_q,
  output logic signed [14:0] sum_i,
  output logic signed [14:0] sum_q,
  output logic signed [14:0] negated_i,
  output logic signed [14:0] negated_q
);

  // A chip bit of 1 flips the sign of y.
  logic [14:0] flip;
  logic [14:0] wide_i;
  logic [14:0] wide_q;
  logic [14:0] base_i;
  logic [14:0] base_q;
  logic [14:0] base_negated_i;
  logic [14:0] base_negated_q;

  assign flip = {15{chip}};
  assign wide_i = {{6{y_i[8]}}, y_i};
  assign wide_q = {{6{y_q[8]}}, y_q};

  assign base_i = restart ? 15'd0 : sum_i;
  assign base_q = restart ? 15'd0 : sum_q;
  assign base_negated_i = restart ? 15'd0 : negated_i;
  assign base_negated_q = restart ? 15'd0 : negated_q;

  // The negated sums run in their own accumulators, so that the loops take
  // magnitudes with a multiplexer instead of another adder stage.
  always_ff @(posedge clk) begin
    if (enable) begin
      sum_i <= base_i + (wide_i ^ flip) + {14'd0, chip};
      sum_q <= base_q + (wide_q ^ flip) + {14'd0, chip};
      negated_i <= base_negated_i + (wide_i ^ ~flip) + {14'd0, ~chip};
      negated_q <= base_negated_q + (wide_q ^ ~flip) + {14'd0, ~chip};
    end
  end

endmodule
