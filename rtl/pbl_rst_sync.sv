// Reset synchronizer with asynchronous assertion and scan bypass.
module pbl_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta, synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  // Scan shift drives the reset straight from the pin so the test clock
  // controls every flop without the synchronizer in the way.
  assign rst_n_out = scan_mode ? rst_n : synced;

endmodule
