// Runs the FFT engine bench at the smallest, default and largest FFT_WIDTH side by side.
module tb_pbl_fft;

  localparam int FRAMES        = 300;
  localparam int WIDTHS [3]    = '{12, 14, 16};
  localparam int CYCLE_LIMIT   = FRAMES * 200;
  localparam int LATENCY_LIMIT = 78;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  logic done [3];
  int   errors [3], frames_checked [3], stopped_cycles [3];

  for (genvar i = 0; i < 3; i++) begin : g_width
    fft_bench #(.FFT_WIDTH(WIDTHS[i]), .FRAMES(FRAMES)) u_bench (
      .clk            (clk),
      .rst_n          (rst_n),
      .done           (done[i]),
      .errors         (errors[i]),
      .frames_checked (frames_checked[i]),
      .stopped_cycles (stopped_cycles[i])
    );
  end

  initial begin
    int failed;

    // The engine clock is gated off in reset, so the reset must arrive as a falling edge.
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (done[0] && done[1] && done[2]);
      repeat (CYCLE_LIMIT) @(negedge clk);
    join_any

    $display("FFT_LATENCY %0d", g_width[0].u_bench.u_fft.FFT_LATENCY);
    failed = g_width[0].u_bench.u_fft.FFT_LATENCY > LATENCY_LIMIT ? 1 : 0;
    for (int i = 0; i < 3; i++) begin
      $display("FFT_WIDTH %0d: %0d frames checked, %0d errors, clock stopped for %0d cycles",
               WIDTHS[i], frames_checked[i], errors[i], stopped_cycles[i]);
      if (!done[i] || errors[i] != 0 || frames_checked[i] != FRAMES || stopped_cycles[i] == 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "pbl_fft unit test FAILED");
    $display("pbl_fft unit test PASSED");
    $finish;
  end

endmodule
