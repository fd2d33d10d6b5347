// Hard decision on one axis of an equalized subcarrier.
module pbl_recon_slice (
  input  logic signed [11:0] z,
  input  logic        [1:0]  levels_log2,  // 0 for a single level, else 2, 4 or 8 levels
  output logic        [2:0]  idx,
  output logic signed [3:0]  level         // 2*idx - M + 1, in units of 128
);

  logic signed [4:0] coarse;
  logic signed [4:0] top;
  logic signed [4:0] level_wide;

  // Adding M*128 before the shift by 8 is the same as adding M/2 after it.
  always_comb begin
    case (levels_log2)
      2'd1:    begin coarse = 5'(signed'(z[11:8])) + 5'sd1; top = 5'sd1; end
      2'd2:    begin coarse = 5'(signed'(z[11:8])) + 5'sd2; top = 5'sd3; end
      2'd3:    begin coarse = 5'(signed'(z[11:8])) + 5'sd4; top = 5'sd7; end
      default: begin coarse = 5'sd0;                        top = 5'sd0; end
    endcase

    if (coarse < 0)
      idx = 3'd0;
    else if (coarse > top)
      idx = top[2:0];
    else
      idx = coarse[2:0];

    level_wide = signed'({1'b0, idx, 1'b1}) - top - 5'sd1;
    level      = (levels_log2 == 2'd0) ? 4'sd0 : level_wide[3:0];
  end

endmodule
