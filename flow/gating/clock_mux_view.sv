// Synthesis view of clock_mux for release 2.0's gated synthesis only. Synthesis infers no clock gate for a
// register whose clock comes through a multiplexer of two clocks, so this view passes the functional clock through
// a buffer, and the netlist step (scripts/gated_netlist.py) puts the kit's clock multiplexer back in its place,
// with the scan clock and test_mode on the pins that the RTL gives them. The layout netlist is then the RTL's
// function, which the equivalence proof and sign-off's equiv and rtl checks show.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  sg13g2_buf_2 u_mux (
    .A (clk_func),
    .X (clk_out)
  );

endmodule
