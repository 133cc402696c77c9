// Merak-Demod burst demodulator top level
module merak_demod #(
  parameter int CORRELATORS = 8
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
  // The chains reach scan_in only after scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Queue pointers and free counts that nobody needs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // Clock roots
  logic clk_core_free;
  logic clk_core_gated;
  logic clk_fe_root;
  logic hclk_root;
  logic clk_ncr_root;
  logic gate_enable;

  clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_scan),
    .select_test (test_mode),
    .clk_out     (clk_core_free)
  );

  clock_gate u_clock_gate (
    .clk         (clk_core_free),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_core_gated)
  );

  clock_mux u_fe_clock_mux (
    .clk_func    (clk_fe),
    .clk_test    (clk_scan),
    .select_test (test_mode),
    .clk_out     (clk_fe_root)
  );

  clock_mux u_bus_clock_mux (
    .clk_func    (hclk),
    .clk_test    (clk_scan),
    .select_test (test_mode),
    .clk_out     (hclk_root)
  );

  clock_mux u_ncr_clock_mux (
    .clk_func    (clk_ncr),
    .clk_test    (clk_scan),
    .select_test (test_mode),
    .clk_out     (clk_ncr_root)
  );

  // Raw resets
  logic soft_reset;
  logic core_raw_n;
  logic fe_raw_n;
  logic ncr_raw_n;

  logic soft_reset_applied;

  // The soft reset flop sits on a scan chain, so test mode masks it to keep
  // shifted data from resetting the other domains.
  assign soft_reset_applied = soft_reset & ~test_mode;

  assign core_raw_n = rst_core_n & ~soft_reset_applied;
  assign fe_raw_n = rst_fe_n & ~soft_reset_applied;
  assign ncr_raw_n = rst_ncr_n & ~soft_reset_applied;

  // Domain resets
  // The core, front-end and network-clock resets also enter hclk as data, through the reset-state
  // synchronizers, so that register writes to a domain in reset can be refused.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic fe_rst_n;
  logic ncr_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic bus_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core_free),
    .rst_n_in  (core_raw_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fe_reset_sync (
    .clk       (clk_fe_root),
    .rst_n_in  (fe_raw_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n)
  );

  reset_sync u_bus_reset_sync (
    .clk       (hclk_root),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  reset_sync u_ncr_reset_sync (
    .clk       (clk_ncr_root),
    .rst_n_in  (ncr_raw_n),
    .test_mode (test_mode),
    .rst_n_out (ncr_rst_n)
  );

  // Crossing resets
  logic plan_raw_n;
  logic start_raw_n;
  logic descriptor_raw_n;
  logic status_raw_n;
  logic time_raw_n;

  assign plan_raw_n = hresetn & ncr_raw_n;
  assign start_raw_n = ncr_raw_n & fe_raw_n;
  assign descriptor_raw_n = fe_raw_n & core_raw_n;
  assign status_raw_n = core_raw_n & hresetn;
  assign time_raw_n = ncr_raw_n & hresetn;

  logic plan_write_rst_n;
  logic plan_read_rst_n;
  logic cfg_rst_n;
  logic start_write_rst_n;
  logic start_read_rst_n;
  logic descriptor_write_rst_n;
  // The sequencer synchronizes the ring reset as data, to end a burst whose samples were reset.
  /* verilator lint_off SYNCASYNCNET */
  logic ring_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic status_source_rst_n;
  logic status_dest_rst_n;
  logic time_source_rst_n;
  logic time_dest_rst_n;

  reset_sync u_plan_write_reset_sync (
    .clk       (hclk_root),
    .rst_n_in  (plan_raw_n),
    .test_mode (test_mode),
    .rst_n_out (plan_write_rst_n)
  );

  reset_sync u_plan_read_reset_sync (
    .clk       (clk_ncr_root),
    .rst_n_in  (plan_raw_n),
    .test_mode (test_mode),
    .rst_n_out (plan_read_rst_n)
  );

  // The configuration queue takes hresetn alone, so its write half shares the bus reset.
  reset_sync u_config_read_reset_sync (
    .clk       (clk_core_free),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  reset_sync u_start_write_reset_sync (
    .clk       (clk_ncr_root),
    .rst_n_in  (start_raw_n),
    .test_mode (test_mode),
    .rst_n_out (start_write_rst_n)
  );

  reset_sync u_start_read_reset_sync (
    .clk       (clk_fe_root),
    .rst_n_in  (start_raw_n),
    .test_mode (test_mode),
    .rst_n_out (start_read_rst_n)
  );

  reset_sync u_descriptor_write_reset_sync (
    .clk       (clk_fe_root),
    .rst_n_in  (descriptor_raw_n),
    .test_mode (test_mode),
    .rst_n_out (descriptor_write_rst_n)
  );

  reset_sync u_descriptor_read_reset_sync (
    .clk       (clk_core_free),
    .rst_n_in  (descriptor_raw_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_status_source_reset_sync (
    .clk       (clk_core_free),
    .rst_n_in  (status_raw_n),
    .test_mode (test_mode),
    .rst_n_out (status_source_rst_n)
  );

  reset_sync u_status_dest_reset_sync (
    .clk       (hclk_root),
    .rst_n_in  (status_raw_n),
    .test_mode (test_mode),
    .rst_n_out (status_dest_rst_n)
  );

  reset_sync u_time_source_reset_sync (
    .clk       (clk_ncr_root),
    .rst_n_in  (time_raw_n),
    .test_mode (test_mode),
    .rst_n_out (time_source_rst_n)
  );

  reset_sync u_time_dest_reset_sync (
    .clk       (hclk_root),
    .rst_n_in  (time_raw_n),
    .test_mode (test_mode),
    .rst_n_out (time_dest_rst_n)
  );

  // Register slave
  logic        cfg_wr_en;
  logic [37:0] cfg_wr_data;
  logic        cfg_full;
  logic        tp_wr_en;
  logic [39:0] tp_wr_data;
  logic        tp_full;
  logic [3:0]  tp_free;
  logic [15:0] window_lead;
  logic [15:0] wake_lead;
  logic        status_dest_valid;
  logic [96:0] status_dest_data;
  logic        time_valid;
  logic [31:0] time_data;
  logic        core_running_seen;
  logic        fe_running_seen;
  logic        ncr_running_seen;
  logic        plan_idle;
  logic        plan_idle_seen;

  ahb_regs u_ahb_regs (
    .clk           (hclk_root),
    .rst_n         (bus_rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .soft_reset    (soft_reset),
    .cfg_wr_en     (cfg_wr_en),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_full      (cfg_full),
    .tp_wr_en      (tp_wr_en),
    .tp_wr_data    (tp_wr_data),
    .tp_full       (tp_full),
    .tp_free       (tp_free),
    .tp_in_reset   (!plan_write_rst_n),
    .window_lead   (window_lead),
    .wake_lead     (wake_lead),
    .status_valid  (status_dest_valid),
    .status_data   (status_dest_data),
    .time_valid    (time_valid),
    .time_data     (time_data),
    .core_in_reset (!core_running_seen),
    .fe_in_reset   (!fe_running_seen),
    .ncr_in_reset  (!ncr_running_seen),
    .plan_idle     (plan_idle_seen)
  );

  // Reset states into hclk
  sync_bit u_core_state_sync (
    .clk   (hclk_root),
    .rst_n (bus_rst_n),
    .d     (core_rst_n),
    .q     (core_running_seen)
  );

  sync_bit u_fe_state_sync (
    .clk   (hclk_root),
    .rst_n (bus_rst_n),
    .d     (fe_rst_n),
    .q     (fe_running_seen)
  );

  sync_bit u_ncr_state_sync (
    .clk   (hclk_root),
    .rst_n (bus_rst_n),
    .d     (ncr_rst_n),
    .q     (ncr_running_seen)
  );

  sync_bit u_plan_idle_sync (
    .clk   (hclk_root),
    .rst_n (bus_rst_n),
    .d     (plan_idle),
    .q     (plan_idle_seen)
  );

  // Time-plan queue
  logic        tp_empty;
  logic [39:0] tp_data;
  logic        tp_pop;

  async_fifo #(
    .WIDTH      (40),
    .DEPTH_LOG2 (3)
  ) u_plan_queue (
    .wr_clk      (hclk_root),
    .wr_rst_n    (plan_write_rst_n),
    .wr_en       (tp_wr_en),
    .wr_data     (tp_wr_data),
    .wr_full     (tp_full),
    .wr_free     (tp_free),
    .wr_ptr_gray (),
    .rd_clk      (clk_ncr_root),
    .rd_rst_n    (plan_read_rst_n),
    .rd_en       (tp_pop),
    .rd_data     (tp_data),
    .rd_empty    (tp_empty),
    .rd_ptr_gray ()
  );

  // Network-clock timer
  logic        window_level;
  logic        wake_level;
  logic        start_wr_en;
  logic [40:0] start_wr_data;
  logic        start_full;
  logic [31:0] time_now;

  ncr_timer u_ncr_timer (
    .clk           (clk_ncr_root),
    .rst_n         (ncr_rst_n),
    .tp_empty      (tp_empty),
    .tp_data       (tp_data),
    .tp_pop        (tp_pop),
    .window_lead   (window_lead),
    .wake_lead     (wake_lead),
    .window_level  (window_level),
    .wake_level    (wake_level),
    .start_wr_en   (start_wr_en),
    .start_wr_data (start_wr_data),
    .start_full    (start_full),
    .time_now      (time_now),
    .plan_idle     (plan_idle)
  );

  // Network time into hclk, repeated continuously
  handshake #(
    .WIDTH (32)
  ) u_time_handshake (
    .src_clk   (clk_ncr_root),
    .src_rst_n (time_source_rst_n),
    .src_valid (1'b1),
    .src_data  (time_now),
    .src_ready (),
    .dst_clk   (hclk_root),
    .dst_rst_n (time_dest_rst_n),
    .dst_valid (time_valid),
    .dst_data  (time_data)
  );

  // Start queue
  logic        start_empty;
  logic [40:0] start_data;
  logic        start_pop;

  async_fifo #(
    .WIDTH      (41),
    .DEPTH_LOG2 (2)
  ) u_start_queue (
    .wr_clk      (clk_ncr_root),
    .wr_rst_n    (start_write_rst_n),
    .wr_en       (start_wr_en),
    .wr_data     (start_wr_data),
    .wr_full     (start_full),
    .wr_free     (),
    .wr_ptr_gray (),
    .rd_clk      (clk_fe_root),
    .rd_rst_n    (start_read_rst_n),
    .rd_en       (start_pop),
    .rd_data     (start_data),
    .rd_empty    (start_empty),
    .rd_ptr_gray ()
  );

  // Burst window into clk_fe
  logic window_seen;

  sync_bit u_window_sync (
    .clk   (clk_fe_root),
    .rst_n (fe_rst_n),
    .d     (window_level),
    .q     (window_seen)
  );

  // Front end
  logic        ring_wr_en;
  logic [11:0] ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic [15:0] write_count_gray;
  logic        desc_wr_en;
  logic [70:0] desc_wr_data;
  logic        desc_full;

  fe_ingest u_fe_ingest (
    .clk              (clk_fe_root),
    .rst_n            (fe_rst_n),
    .fe_i             (fe_i),
    .fe_q             (fe_q),
    .fe_valid         (fe_valid),
    .fe_stop_req      (fe_stop_req),
    .window_level     (window_seen),
    .start_empty      (start_empty),
    .start_data       (start_data),
    .start_pop        (start_pop),
    .ring_wr_en       (ring_wr_en),
    .ring_wr_addr     (ring_wr_addr),
    .ring_wr_data     (ring_wr_data),
    .write_count_gray (write_count_gray),
    .desc_wr_en       (desc_wr_en),
    .desc_wr_data     (desc_wr_data),
    .desc_full        (desc_full),
    .fe_stop_ack      (fe_stop_ack)
  );

  // Sample ring
  logic        ring_rd_en;
  logic [11:0] ring_rd_addr;
  logic [31:0] ring_rd_data;

  sample_ring u_sample_ring (
    .clk_fe   (clk_fe_root),
    .clk_core (clk_core_gated),
    .wr_en    (ring_wr_en),
    .wr_addr  (ring_wr_addr),
    .wr_data  (ring_wr_data),
    .rd_en    (ring_rd_en),
    .rd_addr  (ring_rd_addr),
    .rd_data  (ring_rd_data)
  );

  // Descriptor queue and write count into the core
  logic        desc_empty;
  logic [70:0] desc_data;
  logic        desc_pop;
  logic [2:0]  desc_wr_ptr_gray;
  logic [2:0]  desc_rd_ptr_gray;
  logic [15:0] write_count_gray_seen;

  async_fifo #(
    .WIDTH      (71),
    .DEPTH_LOG2 (2)
  ) u_descriptor_queue (
    .wr_clk      (clk_fe_root),
    .wr_rst_n    (descriptor_write_rst_n),
    .wr_en       (desc_wr_en),
    .wr_data     (desc_wr_data),
    .wr_full     (desc_full),
    .wr_free     (),
    .wr_ptr_gray (desc_wr_ptr_gray),
    .rd_clk      (clk_core_gated),
    .rd_rst_n    (ring_rst_n),
    .rd_en       (desc_pop),
    .rd_data     (desc_data),
    .rd_empty    (desc_empty),
    .rd_ptr_gray (desc_rd_ptr_gray)
  );

  sync_bit #(
    .WIDTH (16)
  ) u_write_count_sync (
    .clk   (clk_core_gated),
    .rst_n (ring_rst_n),
    .d     (write_count_gray),
    .q     (write_count_gray_seen)
  );

  // Configuration queue
  logic        cfg_empty;
  logic [37:0] cfg_data;
  logic        cfg_pop;
  logic [4:0]  cfg_wr_ptr_gray;
  logic [4:0]  cfg_rd_ptr_gray;

  async_fifo #(
    .WIDTH      (38),
    .DEPTH_LOG2 (4)
  ) u_config_queue (
    .wr_clk      (hclk_root),
    .wr_rst_n    (bus_rst_n),
    .wr_en       (cfg_wr_en),
    .wr_data     (cfg_wr_data),
    .wr_full     (cfg_full),
    .wr_free     (),
    .wr_ptr_gray (cfg_wr_ptr_gray),
    .rd_clk      (clk_core_gated),
    .rd_rst_n    (cfg_rst_n),
    .rd_en       (cfg_pop),
    .rd_data     (cfg_data),
    .rd_empty    (cfg_empty),
    .rd_ptr_gray (cfg_rd_ptr_gray)
  );

  // Burst sequencer
  logic [16:0] write_count;
  logic [63:0] code;
  logic        abort;
  logic        search_start;
  logic [12:0] search_win_addr;
  logic [16:0] search_win_count;
  logic        search_ring_rd_en;
  logic [11:0] search_ring_rd_addr;
  logic [31:0] search_ring_rd_data;
  logic        search_busy;
  logic        search_waiting;
  logic        search_done;
  logic        grid_sel;
  logic        peak_start;
  logic [7:0]  peak_threshold;
  logic        peak_busy;
  logic        peak_done;
  logic        peak_detected;
  logic [2:0]  peak_bin;
  logic [6:0]  peak_phase;
  logic [15:0] freq_seed;
  logic [17:0] tau_seed;
  logic        track_start;
  logic [12:0] track_start_addr;
  logic [16:0] track_start_count;
  logic [4:0]  track_nsym;
  logic [3:0]  track_kp;
  logic [3:0]  track_kf;
  logic [3:0]  track_kt;
  logic [3:0]  track_shift;
  logic        track_ring_rd_en;
  logic [11:0] track_ring_rd_addr;
  logic [31:0] track_ring_rd_data;
  logic        track_preamble_done;
  logic [15:0] track_freq;
  logic [4:0]  track_adj;
  logic [16:0] track_position;
  logic        track_busy;
  logic        track_waiting;
  logic        track_done;
  logic        hdr_valid;
  logic [15:0] hdr_data;
  logic        hdr_last;
  logic        hdr_ready;
  logic        sequencer_busy;
  logic [15:0] count_headers;
  logic [15:0] count_detected;
  logic [15:0] count_lost;
  logic [15:0] count_overruns;
  logic [16:0] burst_cycles;

  burst_sequencer u_burst_sequencer (
    .clk                 (clk_core_gated),
    .rst_n               (core_rst_n),
    .desc_empty          (desc_empty),
    .desc_data           (desc_data),
    .desc_pop            (desc_pop),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_empty           (cfg_empty),
    .cfg_data            (cfg_data),
    .cfg_pop             (cfg_pop),
    .write_count_gray    (write_count_gray_seen),
    .ring_rst_n          (ring_rst_n),
    .write_count         (write_count),
    .ring_rd_en          (ring_rd_en),
    .ring_rd_addr        (ring_rd_addr),
    .ring_rd_data        (ring_rd_data),
    .code                (code),
    .abort               (abort),
    .search_start        (search_start),
    .search_win_addr     (search_win_addr),
    .search_win_count    (search_win_count),
    .search_ring_rd_en   (search_ring_rd_en),
    .search_ring_rd_addr (search_ring_rd_addr),
    .search_ring_rd_data (search_ring_rd_data),
    .search_busy         (search_busy),
    .search_waiting      (search_waiting),
    .search_done         (search_done),
    .grid_sel            (grid_sel),
    .peak_start          (peak_start),
    .peak_threshold      (peak_threshold),
    .peak_busy           (peak_busy),
    .peak_done           (peak_done),
    .peak_detected       (peak_detected),
    .peak_bin            (peak_bin),
    .peak_phase          (peak_phase),
    .track_start         (track_start),
    .track_start_addr    (track_start_addr),
    .track_start_count   (track_start_count),
    .track_nsym          (track_nsym),
    .track_kp            (track_kp),
    .track_kf            (track_kf),
    .track_kt            (track_kt),
    .track_shift         (track_shift),
    .track_ring_rd_en    (track_ring_rd_en),
    .track_ring_rd_addr  (track_ring_rd_addr),
    .track_ring_rd_data  (track_ring_rd_data),
    .track_preamble_done (track_preamble_done),
    .track_freq          (track_freq),
    .track_adj           (track_adj),
    .track_position      (track_position),
    .track_busy          (track_busy),
    .track_waiting       (track_waiting),
    .track_done          (track_done),
    .hdr_valid           (hdr_valid),
    .hdr_data            (hdr_data),
    .hdr_last            (hdr_last),
    .hdr_ready           (hdr_ready),
    .busy                (sequencer_busy),
    .count_headers       (count_headers),
    .count_detected      (count_detected),
    .count_lost          (count_lost),
    .count_overruns      (count_overruns),
    .burst_cycles        (burst_cycles)
  );

  // Search
  logic        grid_wr_en;
  logic [8:0]  grid_wr_addr;
  logic [31:0] grid_wr_data;
  logic [31:0] grid_wr_mask;
  logic        grid_rd_en;
  logic [8:0]  grid_rd_addr;
  logic [31:0] grid_rd_data;

  search_engine #(
    .CORRELATORS (CORRELATORS)
  ) u_search_engine (
    .clk          (clk_core_gated),
    .rst_n        (core_rst_n),
    .start        (search_start),
    .win_addr     (search_win_addr),
    .win_count    (search_win_count),
    .code         (code),
    .write_count  (write_count),
    .abort        (abort),
    .test_enable  (scan_en),
    .ring_rd_en   (search_ring_rd_en),
    .ring_rd_addr (search_ring_rd_addr),
    .ring_rd_data (search_ring_rd_data),
    .grid_wr_en   (grid_wr_en),
    .grid_wr_addr (grid_wr_addr),
    .grid_wr_data (grid_wr_data),
    .grid_wr_mask (grid_wr_mask),
    .busy         (search_busy),
    .waiting      (search_waiting),
    .done         (search_done)
  );

  search_grid u_search_grid (
    .clk     (clk_core_gated),
    .sel     (grid_sel),
    .wr_en   (grid_wr_en),
    .wr_addr (grid_wr_addr),
    .wr_data (grid_wr_data),
    .wr_mask (grid_wr_mask),
    .rd_en   (grid_rd_en),
    .rd_addr (grid_rd_addr),
    .rd_data (grid_rd_data)
  );

  peak_picker u_peak_picker (
    .clk          (clk_core_gated),
    .rst_n        (core_rst_n),
    .start        (peak_start),
    .threshold    (peak_threshold),
    .abort        (abort),
    .grid_rd_en   (grid_rd_en),
    .grid_rd_addr (grid_rd_addr),
    .grid_rd_data (grid_rd_data),
    .busy         (peak_busy),
    .done         (peak_done),
    .detected     (peak_detected),
    .peak_bin     (peak_bin),
    .peak_phase   (peak_phase),
    .freq_seed    (freq_seed),
    .tau_seed     (tau_seed)
  );

  // Tracking and decoder link
  logic        sym_valid;
  logic [15:0] sym_data;
  logic        sym_last;
  logic        sym_ready;
  logic        link_empty;

  tracking u_tracking (
    .clk           (clk_core_gated),
    .rst_n         (core_rst_n),
    .start         (track_start),
    .start_addr    (track_start_addr),
    .start_count   (track_start_count),
    .code          (code),
    .nsym          (track_nsym),
    .freq_seed     (freq_seed),
    .tau_seed      (tau_seed),
    .kp            (track_kp),
    .kf            (track_kf),
    .kt            (track_kt),
    .shift         (track_shift),
    .write_count   (write_count),
    .abort         (abort),
    .ring_rd_en    (track_ring_rd_en),
    .ring_rd_addr  (track_ring_rd_addr),
    .ring_rd_data  (track_ring_rd_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .sym_ready     (sym_ready),
    .preamble_done (track_preamble_done),
    .freq_out      (track_freq),
    .adj_out       (track_adj),
    .position      (track_position),
    .busy          (track_busy),
    .waiting       (track_waiting),
    .done          (track_done)
  );

  decoder_link u_decoder_link (
    .clk        (clk_core_gated),
    .rst_n      (core_rst_n),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_last   (hdr_last),
    .hdr_ready  (hdr_ready),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_last   (sym_last),
    .sym_ready  (sym_ready),
    .dec_data   (dec_data),
    .dec_header (dec_header),
    .dec_last   (dec_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .empty      (link_empty)
  );

  // Core clock control and status towards hclk
  logic        status_valid;
  logic [96:0] status_data;
  logic        status_ready;

  core_clock_control u_core_clock_control (
    .clk              (clk_core_free),
    .rst_n            (core_rst_n),
    .wake_level       (wake_level),
    .desc_wr_ptr_gray (desc_wr_ptr_gray),
    .desc_rd_ptr_gray (desc_rd_ptr_gray),
    .desc_rst_n       (ring_rst_n),
    .cfg_wr_ptr_gray  (cfg_wr_ptr_gray),
    .cfg_rd_ptr_gray  (cfg_rd_ptr_gray),
    .cfg_rst_n        (cfg_rst_n),
    .sequencer_busy   (sequencer_busy),
    .link_empty       (link_empty),
    .gate_enable      (gate_enable),
    .count_headers    (count_headers),
    .count_detected   (count_detected),
    .count_lost       (count_lost),
    .count_overruns   (count_overruns),
    .burst_cycles     (burst_cycles),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (status_ready)
  );

  handshake #(
    .WIDTH (97)
  ) u_status_handshake (
    .src_clk   (clk_core_free),
    .src_rst_n (status_source_rst_n),
    .src_valid (status_valid),
    .src_data  (status_data),
    .src_ready (status_ready),
    .dst_clk   (hclk_root),
    .dst_rst_n (status_dest_rst_n),
    .dst_valid (status_dest_valid),
    .dst_data  (status_dest_data)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
