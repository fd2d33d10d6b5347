// Two-input per-beat round-robin stage of the output merge.
module pbl_merge_stage #(
  parameter int WIDTH      = 8,
  parameter bit PORT_STAGE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH:0]        out_data   // {winner, data}
);

  logic           last_winner;
  logic [1:0]     grant;
  logic           slice_valid;
  logic           slice_ready;
  logic [WIDTH:0] slice_data;

  // ARBITRATION
  // Each ready depends on both valids in the same cycle, so both inputs must
  // come straight from registers, never from a partition's pins.
  assign grant[0]    = in_valid[0] & (~in_valid[1] | last_winner);
  assign grant[1]    = in_valid[1] & (~in_valid[0] | ~last_winner);
  assign slice_valid = |in_valid;
  assign slice_data  = grant[1] ? {1'b1, in_data[1]} : {1'b0, in_data[0]};
  assign in_ready    = grant & {2{slice_ready}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_winner <= 1'b1;
    end else if (slice_valid && slice_ready) begin
      last_winner <= grant[1];
    end
  end

  // REGISTER SLICE
  // The last stage drives the output port from its own registers. Inner
  // stages keep the ready of the next stage away from their data enables.
  if (PORT_STAGE) begin : gen_port_slice
    pbl_skid_buffer #(
      .WIDTH      (WIDTH + 1),
      .CLOCK_GATE (1'b0)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .in_valid  (slice_valid),
      .in_ready  (slice_ready),
      .in_data   (slice_data),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  (out_data)
    );
  end else begin : gen_inner_slice
    pbl_pipe_fifo #(
      .WIDTH (WIDTH + 1)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_valid),
      .in_ready  (slice_ready),
      .in_data   (slice_data),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  (out_data)
    );
  end

endmodule
