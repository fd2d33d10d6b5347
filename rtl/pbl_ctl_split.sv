// Control stream split to the four partitions by TDEST.
module pbl_ctl_split (
  input  logic             clk,
  input  logic             rst_n,        // level 1
  input  logic [1:0]       half_rst_n,   // level 2, by pair of partitions

  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tlast,
  input  logic [1:0]       s_axis_tdest,
  input  logic [1:0]       s_axis_tuser,

  output logic [3:0]       ctl_tvalid,
  input  logic [3:0]       ctl_tready,
  output logic [3:0][63:0] ctl_tdata,
  output logic [3:0]       ctl_tlast,
  output logic [3:0][1:0]  ctl_tuser
);

  // LEVEL 1, BY TDEST[1]
  // This slice is the port register of the control input.
  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic        port_last;
  logic [1:0]  port_dest;
  logic [1:0]  port_user;
  logic [1:0]  half_in_ready;

  pbl_skid_buffer #(
    .WIDTH      (69),
    .CLOCK_GATE (1'b0)
  ) u_port_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tdest, s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  ({port_dest, port_user, port_last, port_data})
  );

  assign port_ready = half_in_ready[port_dest[1]];

  // LEVEL 2, BY TDEST[0]
  // One slice per pair of partitions. Its outputs go to both, and only the
  // addressed one sees a valid beat.
  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic        half_valid;
    logic        half_ready;
    logic [63:0] half_data;
    logic        half_last;
    logic        half_dest;
    logic [1:0]  half_user;

    pbl_pipe_fifo #(
      .WIDTH (68)
    ) u_slice (
      .clk       (clk),
      .rst_n     (half_rst_n[half]),
      .in_valid  (port_valid & (port_dest[1] == 1'(half))),
      .in_ready  (half_in_ready[half]),
      .in_data   ({port_dest[0], port_user, port_last, port_data}),
      .out_valid (half_valid),
      .out_ready (half_ready),
      .out_data  ({half_dest, half_user, half_last, half_data})
    );

    assign half_ready = ctl_tready[2*half + int'(half_dest)];

    for (genvar low = 0; low < 2; low++) begin : gen_stream
      assign ctl_tvalid[2*half + low] = half_valid & (half_dest == 1'(low));
      assign ctl_tdata[2*half + low]  = half_data;
      assign ctl_tlast[2*half + low]  = half_last;
      assign ctl_tuser[2*half + low]  = half_user;
    end
  end

endmodule
