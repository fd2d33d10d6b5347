// Runs the workload testbench and checks every partition's clock gates against its units' work.
package clock_gate_pkg;

  typedef enum int {DATAPATH, RECON, FFT} gate_t;

  localparam string GATE_NAME [3] = '{"datapath", "recon", "fft"};
  localparam int REPORTS_PER_GATE = 4;

  int idle_cycles [3];
  int work_cycles [3];
  int idle_open [3];
  int work_closed [3];

endpackage

module stream_gate_check
  import clock_gate_pkg::*;
(
  input logic       core_clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       idle,
  input logic       fft_clk,

  input logic       datapath_enable,
  input logic       recon_enable,
  input logic       fft_enable,

  // FRONT END
  input logic       smp_valid,
  input logic       ctl_valid,
  input logic       cfg_valid,
  input logic       detect_empty,
  input logic       receiving,
  input logic       rx_open,
  input logic       write_en,
  input logic       blank_valid,
  input logic [3:0] queue_count,
  input logic [1:0] set_state,

  // RECONSTRUCTION
  input logic       head_valid,
  input logic [2:0] reads_out,
  input logic [2:0] slots_used,
  input logic       frame_active,
  input logic       refill_busy,
  input logic       equalize_valid [1:8],
  input logic [2:0] credits_used,
  input logic       out_pending,
  input logic       forward_valid,
  input logic       spc_valid,

  // ENGINE
  input logic       fft_in_valid,
  input logic       fft_frame_start,
  input logic       fft_out_valid,
  input logic [5:0] fft_out_index
);

  string stream;
  int    reports [3];

  // The partition's instance name, the last but one level of this check's path
  initial begin
    automatic string path = $sformatf("%m");
    automatic int    dots [$];
    foreach (path[i]) if (path[i] == ".") dots.push_back(i);
    stream = path.substr(dots[$-1] + 1, dots[$] - 1);
  end

  // ENGINE FRAMES IN FLIGHT
  // Counted from the engine's own ports at its own clock, from the edge that takes a frame start to the
  // edge that passes its last output.
  int frames_in_flight;

  always @(posedge fft_clk or negedge rst_n)
    if (!rst_n)
      frames_in_flight <= 0;
    else
      frames_in_flight <= frames_in_flight + int'(fft_frame_start) - int'(fft_out_valid && fft_out_index == 6'd63);

  // WORK
  string fft_work, recon_work, datapath_work;
  bit    equalize_busy;

  always_comb begin
    equalize_busy = 1'b0;
    for (int i = 1; i <= 8; i++) equalize_busy |= equalize_valid[i];

    fft_work = "";
    if      (fft_in_valid)         fft_work = "the engine is offered a beat";
    else if (frames_in_flight > 0) fft_work = "the engine holds a frame";
    else if (fft_out_valid)        fft_work = "the engine holds an output beat";

    recon_work = "";
    if      (head_valid)           recon_work = "the window queue head is valid";
    else if (reads_out != '0)      recon_work = "a sample or channel memory read is pending";
    else if (slots_used != '0)     recon_work = "the scheduler holds a slot";
    else if (frame_active)         recon_work = "the scheduler is issuing a frame";
    else if (refill_busy)          recon_work = "the refill pipeline holds a beat";
    else if (fft_out_valid)        recon_work = "the engine offers an output beat";
    else if (equalize_busy)        recon_work = "the equalizer holds a valid stage";
    else if (credits_used != '0)   recon_work = "the drain has credits outstanding";
    else if (out_pending)          recon_work = "the drain holds a window record";
    else if (forward_valid)        recon_work = "the drain holds a forwarded word";
    else if (spc_valid)            recon_work = "the drain holds a spectrum beat";

    datapath_work = "";
    if      (smp_valid)            datapath_work = "a sample is pending";
    else if (ctl_valid)            datapath_work = "a control beat is pending";
    else if (cfg_valid)            datapath_work = "a register access is pending";
    else if (!detect_empty)        datapath_work = "the detector holds samples";
    else if (receiving)            datapath_work = "the detector's window is open";
    else if (rx_open)              datapath_work = "the blanker's window is open";
    else if (write_en)             datapath_work = "the blanker writes a sample";
    else if (blank_valid)          datapath_work = "the blanker holds an output beat";
    else if (queue_count != '0)    datapath_work = "the window queue holds an entry";
    else if (set_state != '0)      datapath_work = "a channel set is loading";
    else if (recon_work != "")     datapath_work = recon_work;
    else if (fft_work != "")       datapath_work = fft_work;
  end

  // CHECKS
  function automatic void report(gate_t gate, string fault);
    if (reports[gate]++ < REPORTS_PER_GATE)
      $display("CLOCK GATE FAIL: %s %s gate %s (at %0.1f ns)", stream, GATE_NAME[gate], fault, $realtime);
  endfunction

  function automatic void check(gate_t gate, logic enable, string work);
    if (idle) begin
      idle_cycles[gate]++;
      if (enable !== 1'b0) begin
        idle_open[gate]++;
        report(gate, "open in the idle part of a frame");
      end
    end
    if (work != "") begin
      work_cycles[gate]++;
      if (enable !== 1'b1) begin
        work_closed[gate]++;
        report(gate, $sformatf("closed while %s", work));
      end
    end
  endfunction

  always @(posedge core_clk)
    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      check(DATAPATH, datapath_enable, datapath_work);
      check(RECON, recon_enable, recon_work);
      check(FFT, fft_enable, fft_work);
    end

endmodule

module clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import clock_gate_pkg::*;

  pbl_tb bench ();

  // IDLE PART OF A FRAME
  // A cycle is idle once no port of the top has carried a control beat, a register access, a lane frame mark,
  // a spectrum beat or a blank beat for the settling time.
  real  idle_settle_ns;
  real  last_active_ns = 0.0;
  logic idle = 1'b0;
  real  idle_from_ns;

  initial
    if (!$value$plusargs("idle_settle_ns=%f", idle_settle_ns)) $fatal(1, "+idle_settle_ns is not given");

  for (genvar k = 0; k < 4; k++) begin : lane_marks
    always @(posedge bench.lane[k].frame) last_active_ns = $realtime;
  end

  always @(posedge bench.core_clk) begin
    if (bench.rst_n !== 1'b1 || bench.s_axis_tvalid || bench.reg_req || bench.reg_ack
        || bench.m_axis_spec_tvalid || bench.m_axis_blank_tvalid)
      last_active_ns = $realtime;
    idle <= $realtime - last_active_ns >= idle_settle_ns;
  end

  always @(posedge idle) idle_from_ns = $realtime;
  always @(negedge idle) $display("GATE IDLE %0d %0d", int'(idle_from_ns), int'($realtime));

  bind pbl_stream stream_gate_check u_gate_check (
    .core_clk, .rst_n, .scan_en, .fft_clk,
    .idle            (clock_gate_tb.idle),
    .datapath_enable, .recon_enable, .fft_enable,
    .smp_valid, .ctl_valid, .cfg_valid,
    .detect_empty    (u_detect.empty),
    .receiving, .rx_open, .write_en, .blank_valid,
    .queue_count     (u_ctl.count),
    .set_state       (u_ctl.set_state),
    .head_valid, .reads_out,
    .slots_used      (u_recon.u_sched.slots_used),
    .frame_active    (u_recon.u_sched.frame_active),
    .refill_busy     (u_recon.u_refill.busy),
    .equalize_valid  (u_recon.u_equalize.valid),
    .credits_used    (u_recon.u_drain.credits_used),
    .out_pending     (u_recon.u_drain.out_pending),
    .forward_valid   (u_recon.u_drain.forward_valid),
    .spc_valid       (u_recon.u_drain.spc_tvalid),
    .fft_in_valid    (u_fft.in_valid),
    .fft_frame_start (u_fft.frame_start),
    .fft_out_valid   (u_fft.out_valid),
    .fft_out_index   (u_fft.out_index)
  );

  // SUMMARY
  final begin
    if (idle) $display("GATE IDLE %0d %0d", int'(idle_from_ns), int'($realtime));
    foreach (GATE_NAME[gate]) begin
      if (idle_cycles[gate] == 0 || work_cycles[gate] == 0) begin
        $display("CLOCK GATE FAIL %s: %0d idle and %0d work cycles, so nothing was checked", GATE_NAME[gate],
                 idle_cycles[gate], work_cycles[gate]);
        $error("%s gate not checked", GATE_NAME[gate]);
      end else if (idle_open[gate] + work_closed[gate] > 0) begin
        $display("CLOCK GATE FAIL %s: open in %0d of %0d idle cycles, closed in %0d of %0d work cycles",
                 GATE_NAME[gate], idle_open[gate], idle_cycles[gate], work_closed[gate], work_cycles[gate]);
        $error("%s gate fails", GATE_NAME[gate]);
      end else
        $display("CLOCK GATE PASS %s: closed in %0d idle cycles, open in %0d work cycles", GATE_NAME[gate],
                 idle_cycles[gate], work_cycles[gate]);
    end
  end

endmodule
