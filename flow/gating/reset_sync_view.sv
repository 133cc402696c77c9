// Synthesis view of reset_sync for release 2.0's gated synthesis only. Synthesis gates no register whose enable is
// unknown in reset if its reset comes through a multiplexer from a test input, as the test-mode bypass of the RTL
// does, so this view releases from the second stage through a buffer. The netlist step (scripts/gated_netlist.py)
// puts the bypass multiplexer back (A0 the second stage, A1 the raw reset, S test_mode), which gives the RTL's
// function again.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  sg13g2_buf_2 u_bypass (
    .A (sync),
    .X (rst_n_out)
  );

endmodule
