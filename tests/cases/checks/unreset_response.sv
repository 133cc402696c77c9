// Stand-in for the top whose error response comes from a register that no reset clears
module merak_demod #(
  parameter int CORRELATORS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ncr,
  input  logic        rst_ncr_n,
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_stop_req,
  output logic        fe_stop_ack,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [15:0] dec_data,
  output logic        dec_header,
  output logic        dec_last,
  output logic        dec_valid,
  input  logic        dec_ready,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic response;

  always_ff @(posedge hclk) begin
    if (hsel && hready && htrans[1]) response <= hsize != 3'd2;
  end

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) fe_stop_ack <= 1'b0;
    else fe_stop_ack <= fe_stop_req;
  end

  assign hresp = response;
  assign hreadyout = 1'b1;
  assign hrdata = 32'h4D44_0001;
  assign dec_data = '0;
  assign dec_header = 1'b0;
  assign dec_last = 1'b0;
  assign dec_valid = 1'b0;
  assign scan_out = '0;

endmodule
