// Engine frame grants of each reconstruction unit, printed under +trace_grants (release 1.3, findings I2 and J4).
module pbl_grant_trace (
  input logic       clk,
  input logic       rst_n,

  // QUEUE HEAD AND WINDOW START
  input logic       head_valid,
  input logic       head_ready,
  input logic [7:0] head_tag,
  input logic [2:0] slots_used,
  input logic       window_start,
  input logic       head_pop,
  input logic [1:0] next_slot,

  // FRAME ISSUE
  input logic [3:0] ready,
  input logic [1:0] oldest_slot,
  input logic       frame_load,
  input logic [1:0] chosen_slot,
  input logic [2:0] chosen_frame,
  input logic       frame_active,
  input logic [1:0] frame_slot,
  input logic [2:0] frame_number,

  // SLOT WRITES AND DRAIN
  input logic       spa_en,
  input logic [1:0] write_slot,
  input logic [5:0] write_position,
  input logic       frame_done,
  input logic       slot_free,
  input logic       spc_tvalid,
  input logic [5:0] spc_bin,
  input logic       spc_drop,
  input logic [7:0] spc_tag
);

  bit  enabled;
  real period_ns = 7.142;

  initial begin
    enabled = $test$plusargs("trace_grants");
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // Cycles are counted in core_clk periods from the bench's first edge,
  // because the unit's clock is gated and skips its idle cycles.
  function automatic int cycle();
    return int'($floor(($realtime - 1.0) / period_ns));
  endfunction

  int         ready_since  [4];
  int         written_frame [4];  // frame of each slot whose results are being written
  int         head_since, samples_since;
  logic [3:0] ready_before;
  logic       head_before, ready_head_before;
  logic       beat_before;

  initial begin
    ready_before      = '0;
    head_before       = 1'b0;
    ready_head_before = 1'b0;
    beat_before       = 1'b0;
  end

  // WINDOW START
  // head_wait counts from the queue head showing a window, sample_wait from the
  // cycle its samples are all in the sample memory.
  always @(posedge clk)
    if (enabled && rst_n) begin
      if (head_valid && !head_before)
        head_since = cycle();
      if (head_valid && head_ready && !ready_head_before)
        samples_since = cycle();

      if (window_start)
        $display("GRANT %0d %m start slot %0d tag %0d head_wait %0d sample_wait %0d slots_used %0d",
                 cycle(), next_slot, head_tag, cycle() - head_since, cycle() - samples_since, slots_used);

      head_before       = head_valid && !head_pop;
      ready_head_before = head_valid && head_ready && !head_pop;
    end

  // FRAME READINESS AND ISSUE
  always @(posedge clk)
    if (enabled && rst_n) begin
      for (int s = 0; s < 4; s++)
        if (ready[s] && !ready_before[s])
          ready_since[s] = cycle();

      if (frame_load)
        $display("GRANT %0d %m issue slot %0d frame %0d ready_at %0d wait %0d behind %s oldest %0d ready %b",
                 cycle(), chosen_slot, chosen_frame, ready_since[chosen_slot], cycle() - ready_since[chosen_slot],
                 frame_active ? $sformatf("slot %0d frame %0d", frame_slot, frame_number) : "idle",
                 oldest_slot, ready);

      // A slot that stays ready past a cycle without its grant is waiting.
      for (int s = 0; s < 4; s++)
        if (ready[s] && !(frame_load && chosen_slot == 2'(s)) && !ready_before[s])
          $display("GRANT %0d %m wait slot %0d behind %s",
                   cycle(), s, frame_active ? $sformatf("slot %0d frame %0d", frame_slot, frame_number) : "idle");

      for (int s = 0; s < 4; s++)
        ready_before[s] = ready[s] && !(frame_load && chosen_slot == 2'(s));
    end

  // SLOT WRITES
  always @(posedge clk)
    if (enabled && rst_n) begin
      if (window_start)
        written_frame[next_slot] = 0;
      if (spa_en && write_position == 6'd0)
        $display("GRANT %0d %m first_write slot %0d frame %0d", cycle(), write_slot, written_frame[write_slot]);
      if (frame_done) begin
        $display("GRANT %0d %m done slot %0d frame %0d", cycle(), write_slot, written_frame[write_slot]);
        written_frame[write_slot]++;
      end
      if (slot_free)
        $display("GRANT %0d %m free slot %0d", cycle(), oldest_slot);
    end

  // FIRST BEAT OF EACH WINDOW
  always @(posedge clk)
    if (enabled && rst_n) begin
      if (spc_tvalid && spc_bin == 6'd0 && !spc_drop && !beat_before)
        $display("GRANT %0d %m first_beat tag %0d", cycle(), spc_tag);
      beat_before = spc_tvalid && spc_bin == 6'd0 && !spc_drop;
    end

endmodule

bind pbl_recon pbl_grant_trace u_grant_trace (
  .clk            (clk),
  .rst_n          (rst_n),
  .head_valid     (head_valid),
  .head_ready     (head_ready),
  .head_tag       (head_tag),
  .slots_used     (u_sched.slots_used),
  .window_start   (window_start),
  .head_pop       (head_pop),
  .next_slot      (u_sched.next_slot),
  .ready          (u_sched.ready),
  .oldest_slot    (u_sched.oldest_slot),
  .frame_load     (u_sched.frame_load),
  .chosen_slot    (u_sched.chosen_slot),
  .chosen_frame   (u_sched.next_frame[u_sched.chosen_slot]),
  .frame_active   (u_sched.frame_active),
  .frame_slot     (u_sched.frame_slot),
  .frame_number   (u_sched.frame_number),
  .spa_en         (spa_en),
  .write_slot     (write_slot),
  .write_position (write_position),
  .frame_done     (frame_done),
  .slot_free      (slot_free),
  .spc_tvalid     (spc_tvalid),
  .spc_bin        (spc_tdata[53:48]),
  .spc_drop       (spc_tdata[62]),
  .spc_tag        (spc_tdata[61:54])
);
