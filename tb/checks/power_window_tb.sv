// Runs the workload testbench and stops it at the end of a power window.
module power_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  pbl_tb bench ();

  real window_end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns * 1ns);
      $display("power window ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
