// Top whose s_axis_tready comes from a flop without reset, for the four-state check.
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

  logic busy;

  // The ready flop has no reset and holds its unknown start value until the
  // first request arrives.
  always_ff @(posedge core_clk) begin
    if (s_axis_tvalid) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign s_axis_tready       = ~busy;
  assign m_axis_spec_tdata   = '0;
  assign m_axis_spec_tvalid  = 1'b0;
  assign m_axis_spec_tlast   = 1'b0;
  assign m_axis_spec_tid     = '0;
  assign m_axis_blank_tdata  = '0;
  assign m_axis_blank_tvalid = 1'b0;
  assign m_axis_blank_tlast  = 1'b0;
  assign m_axis_blank_tid    = '0;
  assign reg_rdata           = '0;
  assign scan_out            = '0;

endmodule
