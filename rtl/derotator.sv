// Sample derotation by the carrier NCO's cosine and sine
module derotator (
  input  logic              clk,
  input  logic              load_products,
  input  logic              load_result,
  input  logic [15:0]       sample,
  input  logic signed [7:0] cosine,
  input  logic signed [7:0] sine,
  output logic signed [8:0] y_i,
  output logic signed [8:0] y_q
);

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [15:0] i_cos;
  logic signed [15:0] q_sin;
  logic signed [15:0] q_cos;
  logic signed [15:0] i_sin;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  assign sample_i = sample[15:8];
  assign sample_q = sample[7:0];

  // products
  always_ff @(posedge clk) begin
    if (load_products) begin
      i_cos <= sample_i * cosine;
      q_sin <= sample_q * sine;
      q_cos <= sample_q * cosine;
      i_sin <= sample_i * sine;
    end
  end

  // Each product is at most 128 x 127 in magnitude, so both sums fit 16 bits.
  assign sum_i = i_cos + q_sin;
  assign sum_q = q_cos - i_sin;

  always_ff @(posedge clk) begin
    if (load_result) begin
      y_i <= 9'(sum_i >>> 7);
      y_q <= 9'(sum_q >>> 7);
    end
  end

endmodule
