// Four-phase request and acknowledge transfer with held data
module handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic             load;
  logic [WIDTH-1:0] held;

  // Source side
  sync_bit u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign src_ready = ~request & ~acknowledge_seen;
  assign load = src_valid & src_ready;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // The held word is only sampled while the request is up, so it needs no reset.
  always_ff @(posedge src_clk) begin
    if (load) begin
      held <= src_data;
    end
  end

  // Destination side
  sync_bit u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (request_seen && !acknowledge) begin
        acknowledge <= 1'b1;
        dst_valid <= 1'b1;
        dst_data <= held;
      end else if (!request_seen && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
