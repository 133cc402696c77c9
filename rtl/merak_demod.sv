// Merak-Demod burst demodulator top level
module merak_demod #(
  parameter int CORRELATORS = 12
) (
  // core and network clocks
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ncr,
  input  logic        rst_ncr_n,

  // front end
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic [7:0]  fe_i,
  input  logic [7:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_stop_req,
  output logic        fe_stop_ack,

  // AHB-Lite slave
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

  // decoder link
  output logic [15:0] dec_data,
  output logic        dec_header,
  output logic        dec_last,
  output logic        dec_valid,
  input  logic        dec_ready,

  // test
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
