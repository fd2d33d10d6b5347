// Two-port 256x32 SRAM with registered request and read data.
module pbl_sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  // PORT REGISTERS
  logic        a_men_q, a_wen_q, a_ren_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic        b_men_q, b_wen_q, b_ren_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din_q;

  always_ff @(posedge clk) begin
    a_men_q  <= a_en;
    a_wen_q  <= a_en & a_we;
    a_ren_q  <= a_en & ~a_we;
    a_addr_q <= a_addr;
    a_din_q  <= a_wdata;
    b_men_q  <= b_en;
    b_wen_q  <= b_en & b_we;
    b_ren_q  <= b_en & ~b_we;
    b_addr_q <= b_addr;
    b_din_q  <= b_wdata;
  end

  // MACRO
  logic [31:0] a_dout, b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (a_ren_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_men_q),
    .B_WEN       (b_wen_q),
    .B_REN       (b_ren_q),
    .B_ADDR      (b_addr_q),
    .B_DIN       (b_din_q),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // READ DATA REGISTERS
  // The macro keeps DOUT from its last read, so these flops load every cycle
  // and sit straight on DOUT with no enable mux in the 5.3 ns read path.
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // ASSERTIONS
  // Checking starts at the second edge. The requests in front of the first
  // edge come from flops that the reset has not yet reached, and the wrapper
  // has no reset of its own to say when the port registers hold valid ones.
  // Only a definite collision fails, so unknown requests pass.
  port_collision: assert property (@(posedge clk)
    1'b1 |=> !(a_en === 1'b1 && b_en === 1'b1 && a_addr === b_addr && (a_we === 1'b1 || b_we === 1'b1)))
    else $error("pbl_sram_2p_256x32: both ports on address %0d with a write", a_addr);

endmodule
