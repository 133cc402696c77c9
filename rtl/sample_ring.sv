// Sample ring: six two-port banks written on clk_fe and read on clk_core
module sample_ring (
  input  logic        clk_fe,
  input  logic        clk_core,
  input  logic        wr_en,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [11:0] rd_addr,
  output logic [31:0] rd_data
);

  localparam int BANKS = 6;

  logic [31:0] read_data [BANKS];
  logic [31:0] capture [BANKS];
  logic [2:0]  read_bank;
  logic [2:0]  capture_bank;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic write_enable;
    logic read_enable;

    assign write_enable = wr_en & (wr_addr[11:9] == 3'(b));
    assign read_enable = rd_en & (rd_addr[11:9] == 3'(b));

    ram_2p_512x32 u_ram (
      .clk_write     (clk_fe),
      .write_enable  (write_enable),
      .write_address (wr_addr[8:0]),
      .write_data    (wr_data),
      .clk_read      (clk_core),
      .read_enable   (read_enable),
      .read_address  (rd_addr[8:0]),
      .read_data     (read_data[b])
    );
  end

  // Capture at each macro
  // The macro's clock-to-output uses most of the period, so its data goes straight into a register.
  always_ff @(posedge clk_core) begin
    for (int b = 0; b < BANKS; b++) begin
      capture[b] <= read_data[b];
    end
  end

  // Bank index follows the read by two edges
  always_ff @(posedge clk_core) begin
    read_bank <= rd_addr[11:9];
    capture_bank <= read_bank;
  end

  // Read multiplexer
  always_ff @(posedge clk_core) begin
    case (capture_bank)
      3'd0:    rd_data <= capture[0];
      3'd1:    rd_data <= capture[1];
      3'd2:    rd_data <= capture[2];
      3'd3:    rd_data <= capture[3];
      3'd4:    rd_data <= capture[4];
      default: rd_data <= capture[5];
    endcase
  end

endmodule
