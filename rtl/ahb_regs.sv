// The AHB-Lite slave holds the register shadow, the write side of the configuration and time-plan queues, and the
// status mirrors. The address phase is held in registers without reset, so a transfer that starts while the
// synchronized reset is still asserted is kept and carried out once it releases, and one caught by a new reset is
// dropped. Configuration writes are posted into their queue and wait only while it is full. A TP_PUSH write takes one
// wait state, in which its checks are registered, and then completes or gets the two-cycle ERROR.
module ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        soft_reset,
  output logic        cfg_wr_en,
  output logic [37:0] cfg_wr_data,
  input  logic        cfg_full,
  output logic        tp_wr_en,
  output logic [39:0] tp_wr_data,
  input  logic        tp_full,
  input  logic [3:0]  tp_free,
  input  logic        tp_in_reset,
  output logic [15:0] window_lead,
  output logic [15:0] wake_lead,
  input  logic        status_valid,
  input  logic [96:0] status_data,
  input  logic        time_valid,
  input  logic [31:0] time_data,
  input  logic        core_in_reset,
  input  logic        fe_in_reset,
  input  logic        ncr_in_reset,
  input  logic        plan_idle
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_0001;
  localparam logic [4:0]  NSYM_MAX = 5'd28;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ = 2'b11;

  // Word indices (byte address bits 11:2)
  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_STATUS      = 10'h002;
  localparam logic [9:0] INDEX_TIME        = 10'h003;
  localparam logic [9:0] INDEX_TP_TICK     = 10'h004;
  localparam logic [9:0] INDEX_TP_PUSH     = 10'h005;
  localparam logic [9:0] INDEX_TP_LEADS    = 10'h006;
  localparam logic [9:0] INDEX_DETECT      = 10'h008;
  localparam logic [9:0] INDEX_LOOP        = 10'h009;
  localparam logic [9:0] INDEX_STAT_BURSTS = 10'h020;
  localparam logic [9:0] INDEX_STAT_EVENTS = 10'h021;
  localparam logic [9:0] INDEX_STAT_GATE   = 10'h022;
  localparam logic [9:0] INDEX_STAT_CYCLES = 10'h023;

  // The status and time words hold still between transfers, so their strobes are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic strobes_unused;
  assign strobes_unused = status_valid | time_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Address phase
  // These registers have no reset, because a transfer captured in the cycles before the synchronized reset releases
  // must survive it. During hresetn the bus is idle with hready high, which clears phase_valid. The synchronized reset
  // is recorded as data here, which is safe because it changes only on this clock.
  logic       transfer;
  logic       phase_valid;
  logic       phase_write;
  logic       phase_aligned;
  logic       phase_in_reset;
  logic [9:0] phase_index;

  assign transfer = hsel & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (hready) begin
      phase_valid <= transfer;
      phase_write <= hwrite;
      phase_aligned <= (hsize == 3'b010) & (haddr[1:0] == 2'b00);
      phase_in_reset <= ~rst_n;
      phase_index <= haddr[11:2];
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // A transfer captured out of reset stays current until the next capture, and a reset in between drops it.
  logic phase_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_current <= 1'b0;
    end else if (hready) begin
      phase_current <= 1'b1;
    end
  end

  logic live;
  logic active;

  assign live = phase_valid & (phase_in_reset | phase_current);
  assign active = live & rst_n;

  // Decode
  logic select_code;
  logic select_config;
  logic mapped;

  assign select_code = phase_index[9:4] == 6'd1;
  assign select_config = select_code | (phase_index == INDEX_DETECT) | (phase_index == INDEX_LOOP);

  always_comb begin
    case (phase_index)
      INDEX_ID,
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_TIME,
      INDEX_TP_TICK,
      INDEX_TP_PUSH,
      INDEX_TP_LEADS,
      INDEX_DETECT,
      INDEX_LOOP,
      INDEX_STAT_BURSTS,
      INDEX_STAT_EVENTS,
      INDEX_STAT_GATE,
      INDEX_STAT_CYCLES: mapped = 1'b1;
      default:           mapped = select_code;
    endcase
  end

  logic illegal;
  logic push_write;
  logic config_write;

  assign illegal = ~phase_aligned | ~mapped;
  assign push_write = phase_write & (phase_index == INDEX_TP_PUSH);
  assign config_write = phase_write & select_config;

  // Data phase
  logic error_tail;
  logic push_checked;
  logic push_refused;
  logic start_error;
  logic check_push;
  logic write_done;

  always_comb begin
    hreadyout = 1'b1;
    hresp = 1'b0;
    start_error = 1'b0;
    check_push = 1'b0;
    write_done = 1'b0;
    cfg_wr_en = 1'b0;
    if (error_tail) begin
      hresp = 1'b1;
    end else if (live && !rst_n) begin
      hreadyout = 1'b0;
    end else if (active) begin
      if (illegal) begin
        hreadyout = 1'b0;
        hresp = 1'b1;
        start_error = 1'b1;
      end else if (push_write) begin
        if (!push_checked) begin
          hreadyout = 1'b0;
          check_push = 1'b1;
        end else if (push_refused) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          start_error = 1'b1;
        end
      end else if (config_write) begin
        if (cfg_full) begin
          hreadyout = 1'b0;
        end else begin
          cfg_wr_en = 1'b1;
          write_done = 1'b1;
        end
      end else if (phase_write) begin
        write_done = 1'b1;
      end
    end
  end

  // TP_PUSH checks
  logic push_refuse;

  assign push_refuse = tp_full | tp_in_reset | ncr_in_reset | (hwdata[4:0] > NSYM_MAX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_tail <= 1'b0;
      push_checked <= 1'b0;
      push_refused <= 1'b0;
      tp_wr_en <= 1'b0;
    end else begin
      error_tail <= start_error;
      push_checked <= check_push;
      push_refused <= check_push & push_refuse;
      tp_wr_en <= check_push & ~push_refuse;
    end
  end

  // Shadow registers
  logic [31:0] tp_tick;
  logic [2:0]  tp_code;
  logic [4:0]  tp_nsym;
  logic [7:0]  threshold;
  logic [15:0] loop_fields;
  logic [31:0] code_words [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      tp_tick <= '0;
      tp_code <= '0;
      tp_nsym <= '0;
      window_lead <= 16'h0100;
      wake_lead <= 16'h0080;
      threshold <= 8'hA0;
      loop_fields <= 16'h7482;
      for (int c = 0; c < 16; c++) begin
        code_words[c] <= '0;
      end
    end else begin
      if (check_push && !push_refuse) begin
        tp_code <= hwdata[10:8];
        tp_nsym <= hwdata[4:0];
      end
      if (write_done) begin
        case (phase_index)
          INDEX_CTRL:     soft_reset <= hwdata[0];
          INDEX_TP_TICK:  tp_tick <= hwdata;
          INDEX_TP_LEADS: {wake_lead, window_lead} <= hwdata;
          INDEX_DETECT:   threshold <= hwdata[7:0];
          INDEX_LOOP:     loop_fields <= hwdata[15:0];
          default: begin
            if (select_code) begin
              code_words[phase_index[3:0]] <= hwdata;
            end
          end
        endcase
      end
    end
  end

  // Time-plan entry: tick, code, nsym
  always_ff @(posedge clk) begin
    if (check_push) begin
      tp_wr_data <= {tp_tick, hwdata[10:8], hwdata[4:0]};
    end
  end

  // Configuration write: word index, data with unlisted fields cleared
  logic [31:0] config_data;

  always_comb begin
    case (phase_index)
      INDEX_DETECT: config_data = {24'd0, hwdata[7:0]};
      INDEX_LOOP:   config_data = {16'd0, hwdata[15:0]};
      default:      config_data = hwdata;
    endcase
  end

  assign cfg_wr_data = {phase_index[5:0], config_data};

  // Read data
  always_comb begin
    case (phase_index)
      INDEX_ID:          hrdata = BLOCK_ID;
      INDEX_CTRL:        hrdata = {31'd0, soft_reset};
      INDEX_STATUS:      hrdata = {20'd0, tp_free, 4'd0, plan_idle, ncr_in_reset, fe_in_reset, core_in_reset};
      INDEX_TIME:        hrdata = time_data;
      INDEX_TP_TICK:     hrdata = tp_tick;
      INDEX_TP_PUSH:     hrdata = {21'd0, tp_code, 3'd0, tp_nsym};
      INDEX_TP_LEADS:    hrdata = {wake_lead, window_lead};
      INDEX_DETECT:      hrdata = {24'd0, threshold};
      INDEX_LOOP:        hrdata = {16'd0, loop_fields};
      INDEX_STAT_BURSTS: hrdata = status_data[31:0];
      INDEX_STAT_EVENTS: hrdata = status_data[63:32];
      INDEX_STAT_GATE:   hrdata = {16'd0, status_data[79:64]};
      INDEX_STAT_CYCLES: hrdata = {15'd0, status_data[96:80]};
      default:           hrdata = select_code ? code_words[phase_index[3:0]] : 32'd0;
    endcase
  end

endmodule
