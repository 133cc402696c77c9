// Ping-pong search grid: two single-port banks, both ports on the bank that sel names
module search_grid (
  input  logic        clk,
  input  logic        sel,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] read_data [2];
  logic [31:0] capture [2];
  logic        capture_bank;
  logic        read_bank;

  for (genvar n = 0; n < 2; n++) begin : g_bank
    logic selected;

    assign selected = sel == 1'(n);

    ram_1p_512x32 u_bank (
      .clk          (clk),
      .enable       (selected && (wr_en || rd_en)),
      .write_enable (selected && wr_en),
      .address      (wr_en ? wr_addr : rd_addr),
      .write_data   (wr_data),
      .write_mask   (wr_mask),
      .read_data    (read_data[n])
    );

    always_ff @(posedge clk) begin
      capture[n] <= read_data[n];
    end
  end

  // Bank of the read in flight, then the output register
  always_ff @(posedge clk) begin
    capture_bank <= sel;
    read_bank <= capture_bank;
    rd_data <= capture[read_bank];
  end

endmodule
