// Beat-by-beat merge of the four partition streams onto one output port.
module pbl_out_merge #(
  parameter int DATA_WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,        // level 2
  input  logic [1:0]                 pair_rst_n,   // level 1, by pair

  input  logic [3:0]                 in_valid,
  output logic [3:0]                 in_ready,
  input  logic [3:0][DATA_WIDTH-1:0] in_data,
  input  logic [3:0]                 in_last,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [DATA_WIDTH-1:0]      out_data,
  output logic                       out_last,
  output logic [1:0]                 out_id
);

  // LEVEL 1, STREAMS {0,1} AND {2,3}
  logic [1:0]                 pair_valid;
  logic [1:0]                 pair_ready;
  logic [1:0][DATA_WIDTH+1:0] pair_data;   // {stream bit 0, last, data}

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    pbl_merge_stage #(
      .WIDTH      (DATA_WIDTH + 1),
      .PORT_STAGE (1'b0)
    ) u_stage (
      .clk       (clk),
      .rst_n     (pair_rst_n[pair]),
      .in_valid  (in_valid[2*pair +: 2]),
      .in_ready  (in_ready[2*pair +: 2]),
      .in_data   ({{in_last[2*pair+1], in_data[2*pair+1]}, {in_last[2*pair], in_data[2*pair]}}),
      .out_valid (pair_valid[pair]),
      .out_ready (pair_ready[pair]),
      .out_data  (pair_data[pair])
    );
  end

  // LEVEL 2
  // The register slice of this level is the port register.
  pbl_merge_stage #(
    .WIDTH      (DATA_WIDTH + 2),
    .PORT_STAGE (1'b1)
  ) u_final_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pair_valid),
    .in_ready  (pair_ready),
    .in_data   (pair_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_id, out_last, out_data})
  );

endmodule
