// Two-entry register slice with a registered ready.
module pbl_skid_buffer #(
  parameter int WIDTH      = 8,
  parameter bit CLOCK_GATE = 1'b1   // output register on a gated clock
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             out_valid_next;
  logic             skid_valid_next;

  assign accept  = in_valid & in_ready;
  assign advance = out_ready | ~out_valid;

  // NEXT STATE
  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;
    if (advance) begin
      out_valid_next  = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Ready is a flop of its own so that it stays low in reset and never
  // depends on out_ready within the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // DATA
  // The gated form lets a late out_ready drive one gate enable rather than a
  // select on every bit. The top takes the plain enable, which keeps the
  // registers on its port paths on the ungated clock for the port skew limit.
  if (CLOCK_GATE) begin : gen_gated_output
    logic data_clk;

    pbl_clk_gate u_data_clk_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end else begin : gen_enabled_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (advance) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

  // The skid register follows the input while it is empty, so in_valid
  // from a port drives only the flags above.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
