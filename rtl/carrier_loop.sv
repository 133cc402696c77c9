// Carrier loop: phase error from the prompt partial sum and a one-cycle filter
module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  // abort is the units' shared port name and only clashes with a C++ library word
  /* verilator lint_off SYMRSVDWORD */
  input  logic               abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic signed [15:0] freq_seed,
  input  logic [3:0]         kp,
  input  logic [3:0]         kf,
  input  logic               update,
  input  logic               preamble,
  input  logic signed [14:0] prompt_i,
  input  logic signed [14:0] prompt_q,
  input  logic signed [14:0] negated_i,
  input  logic signed [14:0] negated_q,
  output logic signed [15:0] freq,
  output logic [15:0]        jump_step,
  output logic               ready
);

  logic               error_valid;
  logic               filter_valid;
  logic signed [15:0] error;
  logic [15:0]        dtheta;

  // phase error
  logic               negative_i;
  logic               negative_q;
  logic [14:0]        magnitude_i;
  logic [14:0]        magnitude_q;
  logic signed [14:0] correction;
  logic signed [15:0] error_preamble;
  logic signed [14:0] error_payload;
  logic signed [15:0] error_next;

  assign negative_i = prompt_i[14];
  assign negative_q = prompt_q[14];
  assign magnitude_i = negative_i ? negated_i : prompt_i;
  assign magnitude_q = negative_q ? negated_q : prompt_q;

  // data aided on the preamble's +1 symbols
  always_comb begin
    if (!negative_i) begin
      correction = 15'sd0;
    end else if (negative_q) begin
      correction = prompt_i;
    end else begin
      correction = negated_i;
    end
  end

  assign error_preamble = 16'(prompt_q) + 16'(correction);

  // decision directed on the four payload points
  always_comb begin
    if (magnitude_i >= magnitude_q) begin
      error_payload = negative_i ? negated_q : prompt_q;
    end else begin
      error_payload = negative_q ? prompt_i : negated_i;
    end
  end

  assign error_next = preamble ? error_preamble : 16'(error_payload);

  // filter with power-of-two gains, one cycle
  logic signed [19:0] error_x16;
  logic signed [19:0] freq_gain;
  logic [15:0]        phase_gain;
  logic signed [20:0] freq_sum;
  logic signed [15:0] freq_next;

  assign error_x16 = {error, 4'b0000};
  assign freq_gain = error_x16 >>> kf;
  assign phase_gain = 16'(error_x16 >>> kp);
  assign freq_sum = 21'(freq) + 21'(freq_gain);

  always_comb begin
    if (freq_sum > 21'sd32767) begin
      freq_next = 16'sh7fff;
    end else if (freq_sum < -21'sd32768) begin
      freq_next = -16'sh8000;
    end else begin
      freq_next = freq_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      filter_valid <= 1'b0;
      ready <= 1'b0;
      freq <= 16'sd0;
    end else if (start) begin
      error_valid <= 1'b0;
      filter_valid <= 1'b0;
      ready <= 1'b0;
      freq <= freq_seed;
    end else if (abort) begin
      error_valid <= 1'b0;
      filter_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      error_valid <= update;
      filter_valid <= error_valid;
      ready <= filter_valid;
      if (error_valid) begin
        freq <= freq_next;
      end
    end
  end

  // The phase only matters modulo 2^16, so dtheta keeps the low 16 bits.
  always_ff @(posedge clk) begin
    if (update) begin
      error <= error_next;
    end
    if (error_valid) begin
      dtheta <= phase_gain;
    end
    if (filter_valid) begin
      jump_step <= freq + dtheta;
    end
  end

endmodule
