// Core clock gate control and status source, on the free-running branch of clk_core
module core_clock_control (
  input  logic        clk,
  input  logic        rst_n,

  // requests that open the gate
  input  logic        wake_level,
  input  logic [2:0]  desc_wr_ptr_gray,
  input  logic [2:0]  desc_rd_ptr_gray,
  input  logic        desc_rst_n,
  input  logic [4:0]  cfg_wr_ptr_gray,
  input  logic [4:0]  cfg_rd_ptr_gray,
  input  logic        cfg_rst_n,
  input  logic        sequencer_busy,
  input  logic        link_empty,
  output logic        gate_enable,

  // counters from the sequencer
  input  logic [15:0] count_headers,
  input  logic [15:0] count_detected,
  input  logic [15:0] count_lost,
  input  logic [15:0] count_overruns,
  input  logic [16:0] burst_cycles,

  // status transfer to hclk
  output logic        status_valid,
  output logic [96:0] status_data,
  // The snapshot is refreshed every cycle, so it does not matter when the handshake takes it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        status_ready
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Requests from the other clocks
  logic       wake;
  logic [2:0] desc_wr_seen;
  logic [4:0] cfg_wr_seen;

  sync_bit u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wake_level),
    .q     (wake)
  );

  sync_bit #(.WIDTH(3)) u_descriptor_pointer_sync (
    .clk   (clk),
    .rst_n (desc_rst_n),
    .d     (desc_wr_ptr_gray),
    .q     (desc_wr_seen)
  );

  sync_bit #(.WIDTH(5)) u_config_pointer_sync (
    .clk   (clk),
    .rst_n (cfg_rst_n),
    .d     (cfg_wr_ptr_gray),
    .q     (cfg_wr_seen)
  );

  // Gate enable
  logic desc_pending;
  logic cfg_pending;
  logic gate_next;

  assign desc_pending = desc_wr_seen != desc_rd_ptr_gray;
  assign cfg_pending = cfg_wr_seen != cfg_rd_ptr_gray;
  assign gate_next = desc_pending || cfg_pending || wake || sequencer_busy || !link_empty;

  // The gate stays open from reset, so the gated units see the release of their reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_next;
    end
  end

  // Gate closures
  logic [15:0] count_closures;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_closures <= '0;
    end else if (gate_enable && !gate_next) begin
      count_closures <= count_closures + 16'd1;
    end
  end

  // Status snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_data <= '0;
    end else begin
      status_valid <= 1'b1;
      status_data <= {burst_cycles, count_closures, count_overruns, count_lost, count_detected, count_headers};
    end
  end

endmodule
