// Top level: lane receivers, registers, control split, output merge and partitions.
module pbl_top (
  input  logic        lane0_clk,
  input  logic        lane0_frame,
  input  logic [2:0]  lane0_data,
  input  logic        lane1_clk,
  input  logic        lane1_frame,
  input  logic [2:0]  lane1_data,
  input  logic        lane2_clk,
  input  logic        lane2_frame,
  input  logic [2:0]  lane2_data,
  input  logic        lane3_clk,
  input  logic        lane3_frame,
  input  logic [2:0]  lane3_data,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,
  input  logic [1:0]  s_axis_tuser,

  output logic [63:0] m_axis_spec_tdata,
  output logic        m_axis_spec_tvalid,
  input  logic        m_axis_spec_tready,
  output logic        m_axis_spec_tlast,
  output logic [1:0]  m_axis_spec_tid,

  output logic [31:0] m_axis_blank_tdata,
  output logic        m_axis_blank_tvalid,
  input  logic        m_axis_blank_tready,
  output logic        m_axis_blank_tlast,
  output logic [1:0]  m_axis_blank_tid,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  // CORE CLOCK AND RESET
  logic core_clk_root;
  logic core_rst_n;

  pbl_clk_mux u_core_clk_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (core_clk_root)
  );

  pbl_rst_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // BAND RESETS
  // Band 0 is the north band with streams 0 and 1, band 1 the south band. The
  // lane receivers, partition slices and first merge and split level of a band
  // take its own synchronizer, which keeps their reset nets inside the band.
  logic [1:0] band_rst_n;

  pbl_rst_sync u_north_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (band_rst_n[0])
  );

  pbl_rst_sync u_south_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (band_rst_n[1])
  );

  // LANE RECEIVERS
  // The event counts crossing from each lane hold 255 events between two
  // samples of core_clk, which covers a stop of that clock of 3.2 us at one
  // event every lane cycle.
  localparam int EVENT_WIDTH = 8;

  logic [3:0]                  lane_clk_root;
  logic [3:0]                  lane_rst_n;
  logic [3:0]                  lane_reset_request;
  logic [3:0]                  lane_reset_busy;
  logic [3:0]                  lane_window_open;
  logic [3:0][EVENT_WIDTH-1:0] lane_overflow_events;
  logic [3:0][EVENT_WIDTH-1:0] lane_align_error_events;
  logic [3:0]                  rx_ready;
  logic [3:0]                  rx_valid;
  logic [3:0][23:0]            rx_data;
  logic [3:0][1:0]             rx_user;

  pbl_clk_mux u_lane0_clk_mux (
    .clk0   (lane0_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (lane_clk_root[0])
  );

  pbl_rst_sync u_lane0_rst_sync (
    .clk       (lane_clk_root[0]),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n[0])
  );

  pbl_lane_rx #(
    .EVENT_WIDTH (EVENT_WIDTH)
  ) u_lane0_rx (
    .lane_clk           (lane_clk_root[0]),
    .lane_rst_n         (lane_rst_n[0]),
    .lane_frame         (lane0_frame),
    .lane_data          (lane0_data),
    .core_clk           (core_clk_root),
    .core_rst_n         (band_rst_n[0]),
    .scan_en            (scan_en),
    .soft_reset_request (lane_reset_request[0]),
    .soft_reset_busy    (lane_reset_busy[0]),
    .window_open        (lane_window_open[0]),
    .overflow_events    (lane_overflow_events[0]),
    .align_error_events (lane_align_error_events[0]),
    .smp_ready          (rx_ready[0]),
    .smp_valid          (rx_valid[0]),
    .smp_data           (rx_data[0]),
    .smp_user           (rx_user[0])
  );

  pbl_clk_mux u_lane1_clk_mux (
    .clk0   (lane1_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (lane_clk_root[1])
  );

  pbl_rst_sync u_lane1_rst_sync (
    .clk       (lane_clk_root[1]),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n[1])
  );

  pbl_lane_rx #(
    .EVENT_WIDTH (EVENT_WIDTH)
  ) u_lane1_rx (
    .lane_clk           (lane_clk_root[1]),
    .lane_rst_n         (lane_rst_n[1]),
    .lane_frame         (lane1_frame),
    .lane_data          (lane1_data),
    .core_clk           (core_clk_root),
    .core_rst_n         (band_rst_n[0]),
    .scan_en            (scan_en),
    .soft_reset_request (lane_reset_request[1]),
    .soft_reset_busy    (lane_reset_busy[1]),
    .window_open        (lane_window_open[1]),
    .overflow_events    (lane_overflow_events[1]),
    .align_error_events (lane_align_error_events[1]),
    .smp_ready          (rx_ready[1]),
    .smp_valid          (rx_valid[1]),
    .smp_data           (rx_data[1]),
    .smp_user           (rx_user[1])
  );

  pbl_clk_mux u_lane2_clk_mux (
    .clk0   (lane2_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (lane_clk_root[2])
  );

  pbl_rst_sync u_lane2_rst_sync (
    .clk       (lane_clk_root[2]),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n[2])
  );

  pbl_lane_rx #(
    .EVENT_WIDTH (EVENT_WIDTH)
  ) u_lane2_rx (
    .lane_clk           (lane_clk_root[2]),
    .lane_rst_n         (lane_rst_n[2]),
    .lane_frame         (lane2_frame),
    .lane_data          (lane2_data),
    .core_clk           (core_clk_root),
    .core_rst_n         (band_rst_n[1]),
    .scan_en            (scan_en),
    .soft_reset_request (lane_reset_request[2]),
    .soft_reset_busy    (lane_reset_busy[2]),
    .window_open        (lane_window_open[2]),
    .overflow_events    (lane_overflow_events[2]),
    .align_error_events (lane_align_error_events[2]),
    .smp_ready          (rx_ready[2]),
    .smp_valid          (rx_valid[2]),
    .smp_data           (rx_data[2]),
    .smp_user           (rx_user[2])
  );

  pbl_clk_mux u_lane3_clk_mux (
    .clk0   (lane3_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (lane_clk_root[3])
  );

  pbl_rst_sync u_lane3_rst_sync (
    .clk       (lane_clk_root[3]),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n[3])
  );

  pbl_lane_rx #(
    .EVENT_WIDTH (EVENT_WIDTH)
  ) u_lane3_rx (
    .lane_clk           (lane_clk_root[3]),
    .lane_rst_n         (lane_rst_n[3]),
    .lane_frame         (lane3_frame),
    .lane_data          (lane3_data),
    .core_clk           (core_clk_root),
    .core_rst_n         (band_rst_n[1]),
    .scan_en            (scan_en),
    .soft_reset_request (lane_reset_request[3]),
    .soft_reset_busy    (lane_reset_busy[3]),
    .window_open        (lane_window_open[3]),
    .overflow_events    (lane_overflow_events[3]),
    .align_error_events (lane_align_error_events[3]),
    .smp_ready          (rx_ready[3]),
    .smp_valid          (rx_valid[3]),
    .smp_data           (rx_data[3]),
    .smp_user           (rx_user[3])
  );

  // REGISTERS
  logic [3:0]       bus_req;
  logic             bus_write;
  logic [5:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic [3:0]       bus_ack;
  logic [3:0][31:0] bus_rdata;

  pbl_regs #(
    .EVENT_WIDTH (EVENT_WIDTH)
  ) u_regs (
    .clk                    (core_clk_root),
    .rst_n                  (core_rst_n),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .lane_reset_request     (lane_reset_request),
    .lane_reset_busy        (lane_reset_busy),
    .lane_window_open       (lane_window_open),
    .lane_overflow_events    (lane_overflow_events),
    .lane_align_error_events (lane_align_error_events),
    .cfg_req                (bus_req),
    .cfg_write              (bus_write),
    .cfg_addr               (bus_addr),
    .cfg_wdata              (bus_wdata),
    .cfg_ack                (bus_ack),
    .cfg_rdata              (bus_rdata)
  );

  // CONTROL STREAM
  logic [3:0]       split_valid;
  logic [3:0]       split_ready;
  logic [3:0][63:0] split_data;
  logic [3:0]       split_last;
  logic [3:0][1:0]  split_user;

  pbl_ctl_split u_ctl_split (
    .clk           (core_clk_root),
    .rst_n         (core_rst_n),
    .half_rst_n    (band_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .ctl_tvalid    (split_valid),
    .ctl_tready    (split_ready),
    .ctl_tdata     (split_data),
    .ctl_tlast     (split_last),
    .ctl_tuser     (split_user)
  );

  // OUTPUT MERGE
  logic [3:0]       spec_valid;
  logic [3:0]       spec_ready;
  logic [3:0][63:0] spec_data;
  logic [3:0]       spec_last;
  logic [3:0]       blank_valid;
  logic [3:0]       blank_ready;
  logic [3:0][31:0] blank_data;
  logic [3:0]       blank_last;

  pbl_out_merge #(
    .DATA_WIDTH (64)
  ) u_spec_merge (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .pair_rst_n (band_rst_n),
    .in_valid   (spec_valid),
    .in_ready   (spec_ready),
    .in_data    (spec_data),
    .in_last    (spec_last),
    .out_valid  (m_axis_spec_tvalid),
    .out_ready  (m_axis_spec_tready),
    .out_data   (m_axis_spec_tdata),
    .out_last   (m_axis_spec_tlast),
    .out_id     (m_axis_spec_tid)
  );

  pbl_out_merge #(
    .DATA_WIDTH (32)
  ) u_blank_merge (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .pair_rst_n (band_rst_n),
    .in_valid   (blank_valid),
    .in_ready   (blank_ready),
    .in_data    (blank_data),
    .in_last    (blank_last),
    .out_valid  (m_axis_blank_tvalid),
    .out_ready  (m_axis_blank_tready),
    .out_data   (m_axis_blank_tdata),
    .out_last   (m_axis_blank_tlast),
    .out_id     (m_axis_blank_tid)
  );

  // PARTITIONS
  // Each partition has its own reset synchronizer and register slices, all
  // placed beside its pins, so every top path to or from a partition pin
  // starts or ends at a register there. The synchronizers of core_clk can let
  // go one cycle apart, which the handshakes between their logic absorb.
  logic [3:0]       stream_rst_n;
  logic [3:0]       smp_tvalid;
  logic [3:0]       smp_tready;
  logic [3:0][23:0] smp_tdata;
  logic [3:0][1:0]  smp_tuser;
  logic [3:0]       ctl_tvalid;
  logic [3:0]       ctl_tready;
  logic [3:0][63:0] ctl_tdata;
  logic [3:0]       ctl_tlast;
  logic [3:0][1:0]  ctl_tuser;
  logic [3:0]       spc_tvalid;
  logic [3:0]       spc_tready;
  logic [3:0][63:0] spc_tdata;
  logic [3:0]       spc_tlast;
  logic [3:0]       blk_tvalid;
  logic [3:0]       blk_tready;
  logic [3:0][31:0] blk_tdata;
  logic [3:0]       blk_tlast;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][5:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;

  pbl_rst_sync u_stream0_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stream_rst_n[0])
  );

  pbl_stream_slice u_stream0_slice (
    .clk         (core_clk_root),
    .rst_n       (band_rst_n[0]),
    .rx_valid    (rx_valid[0]),
    .rx_ready    (rx_ready[0]),
    .rx_data     (rx_data[0]),
    .rx_user     (rx_user[0]),
    .smp_tvalid  (smp_tvalid[0]),
    .smp_tready  (smp_tready[0]),
    .smp_tdata   (smp_tdata[0]),
    .smp_tuser   (smp_tuser[0]),
    .split_valid (split_valid[0]),
    .split_ready (split_ready[0]),
    .split_data  (split_data[0]),
    .split_last  (split_last[0]),
    .split_user  (split_user[0]),
    .ctl_tvalid  (ctl_tvalid[0]),
    .ctl_tready  (ctl_tready[0]),
    .ctl_tdata   (ctl_tdata[0]),
    .ctl_tlast   (ctl_tlast[0]),
    .ctl_tuser   (ctl_tuser[0]),
    .spc_tvalid  (spc_tvalid[0]),
    .spc_tready  (spc_tready[0]),
    .spc_tdata   (spc_tdata[0]),
    .spc_tlast   (spc_tlast[0]),
    .spec_valid  (spec_valid[0]),
    .spec_ready  (spec_ready[0]),
    .spec_data   (spec_data[0]),
    .spec_last   (spec_last[0]),
    .blk_tvalid  (blk_tvalid[0]),
    .blk_tready  (blk_tready[0]),
    .blk_tdata   (blk_tdata[0]),
    .blk_tlast   (blk_tlast[0]),
    .blank_valid (blank_valid[0]),
    .blank_ready (blank_ready[0]),
    .blank_data  (blank_data[0]),
    .blank_last  (blank_last[0]),
    .bus_req     (bus_req[0]),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[0]),
    .bus_rdata   (bus_rdata[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0])
  );

  pbl_stream u_stream0 (
    .core_clk   (core_clk_root),
    .rst_n      (stream_rst_n[0]),
    .smp_tdata  (smp_tdata[0]),
    .smp_tvalid (smp_tvalid[0]),
    .smp_tready (smp_tready[0]),
    .smp_tuser  (smp_tuser[0]),
    .ctl_tdata  (ctl_tdata[0]),
    .ctl_tvalid (ctl_tvalid[0]),
    .ctl_tready (ctl_tready[0]),
    .ctl_tlast  (ctl_tlast[0]),
    .ctl_tuser  (ctl_tuser[0]),
    .spc_tdata  (spc_tdata[0]),
    .spc_tvalid (spc_tvalid[0]),
    .spc_tready (spc_tready[0]),
    .spc_tlast  (spc_tlast[0]),
    .blk_tdata  (blk_tdata[0]),
    .blk_tvalid (blk_tvalid[0]),
    .blk_tready (blk_tready[0]),
    .blk_tlast  (blk_tlast[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   ()
  );

  pbl_rst_sync u_stream1_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stream_rst_n[1])
  );

  pbl_stream_slice u_stream1_slice (
    .clk         (core_clk_root),
    .rst_n       (band_rst_n[0]),
    .rx_valid    (rx_valid[1]),
    .rx_ready    (rx_ready[1]),
    .rx_data     (rx_data[1]),
    .rx_user     (rx_user[1]),
    .smp_tvalid  (smp_tvalid[1]),
    .smp_tready  (smp_tready[1]),
    .smp_tdata   (smp_tdata[1]),
    .smp_tuser   (smp_tuser[1]),
    .split_valid (split_valid[1]),
    .split_ready (split_ready[1]),
    .split_data  (split_data[1]),
    .split_last  (split_last[1]),
    .split_user  (split_user[1]),
    .ctl_tvalid  (ctl_tvalid[1]),
    .ctl_tready  (ctl_tready[1]),
    .ctl_tdata   (ctl_tdata[1]),
    .ctl_tlast   (ctl_tlast[1]),
    .ctl_tuser   (ctl_tuser[1]),
    .spc_tvalid  (spc_tvalid[1]),
    .spc_tready  (spc_tready[1]),
    .spc_tdata   (spc_tdata[1]),
    .spc_tlast   (spc_tlast[1]),
    .spec_valid  (spec_valid[1]),
    .spec_ready  (spec_ready[1]),
    .spec_data   (spec_data[1]),
    .spec_last   (spec_last[1]),
    .blk_tvalid  (blk_tvalid[1]),
    .blk_tready  (blk_tready[1]),
    .blk_tdata   (blk_tdata[1]),
    .blk_tlast   (blk_tlast[1]),
    .blank_valid (blank_valid[1]),
    .blank_ready (blank_ready[1]),
    .blank_data  (blank_data[1]),
    .blank_last  (blank_last[1]),
    .bus_req     (bus_req[1]),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[1]),
    .bus_rdata   (bus_rdata[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1])
  );

  pbl_stream u_stream1 (
    .core_clk   (core_clk_root),
    .rst_n      (stream_rst_n[1]),
    .smp_tdata  (smp_tdata[1]),
    .smp_tvalid (smp_tvalid[1]),
    .smp_tready (smp_tready[1]),
    .smp_tuser  (smp_tuser[1]),
    .ctl_tdata  (ctl_tdata[1]),
    .ctl_tvalid (ctl_tvalid[1]),
    .ctl_tready (ctl_tready[1]),
    .ctl_tlast  (ctl_tlast[1]),
    .ctl_tuser  (ctl_tuser[1]),
    .spc_tdata  (spc_tdata[1]),
    .spc_tvalid (spc_tvalid[1]),
    .spc_tready (spc_tready[1]),
    .spc_tlast  (spc_tlast[1]),
    .blk_tdata  (blk_tdata[1]),
    .blk_tvalid (blk_tvalid[1]),
    .blk_tready (blk_tready[1]),
    .blk_tlast  (blk_tlast[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   ()
  );

  pbl_rst_sync u_stream2_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stream_rst_n[2])
  );

  pbl_stream_slice u_stream2_slice (
    .clk         (core_clk_root),
    .rst_n       (band_rst_n[1]),
    .rx_valid    (rx_valid[2]),
    .rx_ready    (rx_ready[2]),
    .rx_data     (rx_data[2]),
    .rx_user     (rx_user[2]),
    .smp_tvalid  (smp_tvalid[2]),
    .smp_tready  (smp_tready[2]),
    .smp_tdata   (smp_tdata[2]),
    .smp_tuser   (smp_tuser[2]),
    .split_valid (split_valid[2]),
    .split_ready (split_ready[2]),
    .split_data  (split_data[2]),
    .split_last  (split_last[2]),
    .split_user  (split_user[2]),
    .ctl_tvalid  (ctl_tvalid[2]),
    .ctl_tready  (ctl_tready[2]),
    .ctl_tdata   (ctl_tdata[2]),
    .ctl_tlast   (ctl_tlast[2]),
    .ctl_tuser   (ctl_tuser[2]),
    .spc_tvalid  (spc_tvalid[2]),
    .spc_tready  (spc_tready[2]),
    .spc_tdata   (spc_tdata[2]),
    .spc_tlast   (spc_tlast[2]),
    .spec_valid  (spec_valid[2]),
    .spec_ready  (spec_ready[2]),
    .spec_data   (spec_data[2]),
    .spec_last   (spec_last[2]),
    .blk_tvalid  (blk_tvalid[2]),
    .blk_tready  (blk_tready[2]),
    .blk_tdata   (blk_tdata[2]),
    .blk_tlast   (blk_tlast[2]),
    .blank_valid (blank_valid[2]),
    .blank_ready (blank_ready[2]),
    .blank_data  (blank_data[2]),
    .blank_last  (blank_last[2]),
    .bus_req     (bus_req[2]),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[2]),
    .bus_rdata   (bus_rdata[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2])
  );

  pbl_stream u_stream2 (
    .core_clk   (core_clk_root),
    .rst_n      (stream_rst_n[2]),
    .smp_tdata  (smp_tdata[2]),
    .smp_tvalid (smp_tvalid[2]),
    .smp_tready (smp_tready[2]),
    .smp_tuser  (smp_tuser[2]),
    .ctl_tdata  (ctl_tdata[2]),
    .ctl_tvalid (ctl_tvalid[2]),
    .ctl_tready (ctl_tready[2]),
    .ctl_tlast  (ctl_tlast[2]),
    .ctl_tuser  (ctl_tuser[2]),
    .spc_tdata  (spc_tdata[2]),
    .spc_tvalid (spc_tvalid[2]),
    .spc_tready (spc_tready[2]),
    .spc_tlast  (spc_tlast[2]),
    .blk_tdata  (blk_tdata[2]),
    .blk_tvalid (blk_tvalid[2]),
    .blk_tready (blk_tready[2]),
    .blk_tlast  (blk_tlast[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   ()
  );

  pbl_rst_sync u_stream3_rst_sync (
    .clk       (core_clk_root),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (stream_rst_n[3])
  );

  pbl_stream_slice u_stream3_slice (
    .clk         (core_clk_root),
    .rst_n       (band_rst_n[1]),
    .rx_valid    (rx_valid[3]),
    .rx_ready    (rx_ready[3]),
    .rx_data     (rx_data[3]),
    .rx_user     (rx_user[3]),
    .smp_tvalid  (smp_tvalid[3]),
    .smp_tready  (smp_tready[3]),
    .smp_tdata   (smp_tdata[3]),
    .smp_tuser   (smp_tuser[3]),
    .split_valid (split_valid[3]),
    .split_ready (split_ready[3]),
    .split_data  (split_data[3]),
    .split_last  (split_last[3]),
    .split_user  (split_user[3]),
    .ctl_tvalid  (ctl_tvalid[3]),
    .ctl_tready  (ctl_tready[3]),
    .ctl_tdata   (ctl_tdata[3]),
    .ctl_tlast   (ctl_tlast[3]),
    .ctl_tuser   (ctl_tuser[3]),
    .spc_tvalid  (spc_tvalid[3]),
    .spc_tready  (spc_tready[3]),
    .spc_tdata   (spc_tdata[3]),
    .spc_tlast   (spc_tlast[3]),
    .spec_valid  (spec_valid[3]),
    .spec_ready  (spec_ready[3]),
    .spec_data   (spec_data[3]),
    .spec_last   (spec_last[3]),
    .blk_tvalid  (blk_tvalid[3]),
    .blk_tready  (blk_tready[3]),
    .blk_tdata   (blk_tdata[3]),
    .blk_tlast   (blk_tlast[3]),
    .blank_valid (blank_valid[3]),
    .blank_ready (blank_ready[3]),
    .blank_data  (blank_data[3]),
    .blank_last  (blank_last[3]),
    .bus_req     (bus_req[3]),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack[3]),
    .bus_rdata   (bus_rdata[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3])
  );

  pbl_stream u_stream3 (
    .core_clk   (core_clk_root),
    .rst_n      (stream_rst_n[3]),
    .smp_tdata  (smp_tdata[3]),
    .smp_tvalid (smp_tvalid[3]),
    .smp_tready (smp_tready[3]),
    .smp_tuser  (smp_tuser[3]),
    .ctl_tdata  (ctl_tdata[3]),
    .ctl_tvalid (ctl_tvalid[3]),
    .ctl_tready (ctl_tready[3]),
    .ctl_tlast  (ctl_tlast[3]),
    .ctl_tuser  (ctl_tuser[3]),
    .spc_tdata  (spc_tdata[3]),
    .spc_tvalid (spc_tvalid[3]),
    .spc_tready (spc_tready[3]),
    .spc_tlast  (spc_tlast[3]),
    .blk_tdata  (blk_tdata[3]),
    .blk_tvalid (blk_tvalid[3]),
    .blk_tready (blk_tready[3]),
    .blk_tlast  (blk_tlast[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   ()
  );

  // SCAN
  assign scan_out = '0;

endmodule
