// Single-port 64x64 SRAM with registered request and read data.
module pbl_sram_1p_64x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // PORT REGISTERS
  logic        men_q, wen_q, ren_q;
  logic [5:0]  addr_q;
  logic [63:0] din_q;

  always_ff @(posedge clk) begin
    men_q  <= en;
    wen_q  <= en & we;
    ren_q  <= en & ~we;
    addr_q <= addr;
    din_q  <= wdata;
  end

  // MACRO
  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ DATA REGISTER
  // Loaded every cycle because the macro holds DOUT between reads.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
