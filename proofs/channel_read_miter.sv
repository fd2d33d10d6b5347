// The channel memory wrapper with and without its read enable, compared where the equalizer takes the read data.
module channel_read_miter (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata
);

  logic [63:0] original, mutant;

  pbl_sram_1p_64x64 u_original (.clk, .en, .we, .addr, .wdata, .rdata (original));
  pbl_sram_1p_64x64_mutant u_mutant (.clk, .en, .we, .addr, .wdata, .rdata (mutant));

  // The equalizer takes the word that rdata holds after the third edge from
  // its request. Only those words are compared.
  logic [2:0] read_age;

  always_ff @(posedge clk) read_age <= {read_age[1:0], en && !we};

  always_comb assert (!read_age[2] || original == mutant);

endmodule
