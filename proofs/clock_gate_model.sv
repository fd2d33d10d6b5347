// Latch clock gate of the kit, as a model for the proofs.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE || SCE;

  assign GCLK = CLK && enable_latched;

endmodule
