// A flop behind three zero-delay clock buffers must take its scan input's old value, as it would in silicon
`timescale 1ns / 1ps

module clock_tree_race;

  logic clk = 1'b0;
  logic scan_data = 1'b0;
  wire  clock_1;
  wire  clock_2;
  wire  clock_3;
  wire  early_q;
  wire  late_q;

  sg13g2_buf_1 buffer_1 (.A(clk), .X(clock_1));
  sg13g2_buf_1 buffer_2 (.A(clock_1), .X(clock_2));
  sg13g2_buf_1 buffer_3 (.A(clock_2), .X(clock_3));
  sg13g2_sdfrbpq_1 early (.Q(early_q), .CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_data), .SCE(1'b1));
  sg13g2_sdfrbpq_1 late (.Q(late_q), .CLK(clock_3), .D(1'b0), .RESET_B(1'b1), .SCD(early_q), .SCE(1'b1));

  always #20 clk = ~clk;

  // A single 1 goes in; two edges later it must sit in the late flop alone.
  initial begin
    @(negedge clk) scan_data = 1'b1;
    @(negedge clk) scan_data = 1'b0;
    @(negedge clk);
    if (early_q === 1'b0 && late_q === 1'b1) $display("RACE PASS");
    else $error("RACE FAIL: early %b late %b, the late flop took the new value", early_q, late_q);
    $finish;
  end

endmodule
