// Eight scan chains of two flops; the second flop of chain 5 has its scan enable tied low
module merak_demod (clk_core,
    clk_fe,
    clk_ncr,
    clk_scan,
    dec_header,
    dec_last,
    dec_ready,
    dec_valid,
    fe_stop_ack,
    fe_stop_req,
    fe_valid,
    hclk,
    hready,
    hreadyout,
    hresetn,
    hresp,
    hsel,
    hwrite,
    rst_core_n,
    rst_fe_n,
    rst_ncr_n,
    scan_en,
    test_mode,
    dec_data,
    fe_i,
    fe_q,
    haddr,
    hrdata,
    hsize,
    htrans,
    hwdata,
    scan_in,
    scan_out);
 input clk_core;
 input clk_fe;
 input clk_ncr;
 input clk_scan;
 output dec_header;
 output dec_last;
 input dec_ready;
 output dec_valid;
 output fe_stop_ack;
 input fe_stop_req;
 input fe_valid;
 input hclk;
 input hready;
 output hreadyout;
 input hresetn;
 output hresp;
 input hsel;
 input hwrite;
 input rst_core_n;
 input rst_fe_n;
 input rst_ncr_n;
 input scan_en;
 input test_mode;
 output [15:0] dec_data;
 input [7:0] fe_i;
 input [7:0] fe_q;
 input [11:0] haddr;
 output [31:0] hrdata;
 input [2:0] hsize;
 input [1:0] htrans;
 input [31:0] hwdata;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_root;
 wire tie_low;
 wire link_0;
 wire link_1;
 wire link_2;
 wire link_3;
 wire link_4;
 wire link_5;
 wire link_6;
 wire link_7;

 sg13g2_mux2_2 clock_mux (.A0(clk_core),
    .A1(clk_scan),
    .S(test_mode),
    .X(clk_root));
 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_sdfrbpq_1 first_0 (.Q(link_0),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[0]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_0 (.Q(scan_out[0]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_0),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_1 (.Q(link_1),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[1]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_1 (.Q(scan_out[1]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_1),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_2 (.Q(link_2),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[2]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_2 (.Q(scan_out[2]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_2),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_3 (.Q(link_3),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[3]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_3 (.Q(scan_out[3]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_3),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_4 (.Q(link_4),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[4]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_4 (.Q(scan_out[4]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_4),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_5 (.Q(link_5),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[5]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_5 (.Q(scan_out[5]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_5),
    .D(tie_low),
    .SCE(tie_low));
 sg13g2_sdfrbpq_1 first_6 (.Q(link_6),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[6]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_6 (.Q(scan_out[6]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_6),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 first_7 (.Q(link_7),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(scan_in[7]),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_7 (.Q(scan_out[7]),
    .CLK(clk_root),
    .RESET_B(rst_core_n),
    .SCD(link_7),
    .D(tie_low),
    .SCE(scan_en));
endmodule
