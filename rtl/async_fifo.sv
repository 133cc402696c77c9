// Dual-clock queue with Gray pointers and show-ahead read
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic [DEPTH_LOG2:0]   wr_ptr_gray,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic [DEPTH_LOG2:0]   rd_ptr_gray
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] binary;
    binary[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // Write side
  logic [PW-1:0] write_binary;
  logic [PW-1:0] write_binary_next;
  logic [PW-1:0] read_gray_seen;
  logic [PW-1:0] read_binary_seen;
  logic [PW-1:0] write_used;
  logic          push;

  sync_bit #(.WIDTH(PW)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (read_gray_seen)
  );

  assign read_binary_seen = from_gray(read_gray_seen);
  assign write_used = write_binary - read_binary_seen;
  assign wr_full = write_used[DEPTH_LOG2];
  assign wr_free = PW'(DEPTH) - write_used;
  assign push = wr_en & ~wr_full;
  assign write_binary_next = write_binary + PW'(push);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      wr_ptr_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      wr_ptr_gray <= to_gray(write_binary_next);
    end
  end

  // Entries are qualified by the pointers, so the storage has no reset.
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read side
  logic [PW-1:0] read_binary;
  logic [PW-1:0] read_binary_next;
  logic [PW-1:0] write_gray_seen;
  logic          pop;

  sync_bit #(.WIDTH(PW)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (write_gray_seen)
  );

  assign rd_empty = rd_ptr_gray == write_gray_seen;
  assign pop = rd_en & ~rd_empty;
  assign read_binary_next = read_binary + PW'(pop);
  assign rd_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      rd_ptr_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      rd_ptr_gray <= to_gray(read_binary_next);
    end
  end

endmodule
