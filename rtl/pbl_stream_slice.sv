// Register slices between the top's logic and the pins of one partition.
module pbl_stream_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [23:0] rx_data,
  input  logic [1:0]  rx_user,
  output logic        smp_tvalid,
  input  logic        smp_tready,
  output logic [23:0] smp_tdata,
  output logic [1:0]  smp_tuser,

  input  logic        split_valid,
  output logic        split_ready,
  input  logic [63:0] split_data,
  input  logic        split_last,
  input  logic [1:0]  split_user,
  output logic        ctl_tvalid,
  input  logic        ctl_tready,
  output logic [63:0] ctl_tdata,
  output logic        ctl_tlast,
  output logic [1:0]  ctl_tuser,

  input  logic        spc_tvalid,
  output logic        spc_tready,
  input  logic [63:0] spc_tdata,
  input  logic        spc_tlast,
  output logic        spec_valid,
  input  logic        spec_ready,
  output logic [63:0] spec_data,
  output logic        spec_last,

  input  logic        blk_tvalid,
  output logic        blk_tready,
  input  logic [31:0] blk_tdata,
  input  logic        blk_tlast,
  output logic        blank_valid,
  input  logic        blank_ready,
  output logic [31:0] blank_data,
  output logic        blank_last,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [5:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // SAMPLES
  // One register each way. The receiver reads its FIFO on the registered copy
  // of smp_tready, which is safe because the partition never drops it once out
  // of reset, and the copy rises only after the partition has left reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_tvalid <= 1'b0;
      smp_tdata  <= '0;
      smp_tuser  <= '0;
      rx_ready   <= 1'b0;
    end else begin
      smp_tvalid <= rx_valid;
      smp_tdata  <= rx_data;
      smp_tuser  <= rx_user;
      rx_ready   <= smp_tready;
    end
  end

  // CONTROL
  // One register each way, as for the samples. The partition takes every
  // control beat at once, so the slice needs one entry and no logic behind
  // ctl_tready, whose registered copy is split_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_tvalid  <= 1'b0;
      ctl_tdata   <= '0;
      ctl_tlast   <= 1'b0;
      ctl_tuser   <= '0;
      split_ready <= 1'b0;
    end else begin
      ctl_tvalid  <= split_valid & split_ready;
      ctl_tdata   <= split_data;
      ctl_tlast   <= split_last;
      ctl_tuser   <= split_user;
      split_ready <= ctl_tready;
    end
  end

  control_taken: assert property (@(posedge clk) disable iff (!rst_n) ctl_tvalid |-> ctl_tready)
    else $error("pbl_stream_slice: control beat lost, ctl_tready low");

  // SPECTRUM AND BLANKED SAMPLES
  pbl_skid_buffer #(
    .WIDTH      (65),
    .CLOCK_GATE (1'b0)
  ) u_spc_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (spc_tvalid),
    .in_ready  (spc_tready),
    .in_data   ({spc_tlast, spc_tdata}),
    .out_valid (spec_valid),
    .out_ready (spec_ready),
    .out_data  ({spec_last, spec_data})
  );

  pbl_skid_buffer #(
    .WIDTH      (33),
    .CLOCK_GATE (1'b0)
  ) u_blk_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (blk_tvalid),
    .in_ready  (blk_tready),
    .in_data   ({blk_tlast, blk_tdata}),
    .out_valid (blank_valid),
    .out_ready (blank_ready),
    .out_data  ({blank_last, blank_data})
  );

  // REGISTER BUS
  // The register block waits for the acknowledge, so the two cycles that these
  // registers add to each access need no change on its side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req   <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      cfg_req   <= bus_req;
      cfg_write <= bus_write;
      cfg_addr  <= bus_addr;
      cfg_wdata <= bus_wdata;
      bus_ack   <= cfg_ack;
      bus_rdata <= cfg_rdata;
    end
  end

endmodule
