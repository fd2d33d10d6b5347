// The output drain with the scheduler's rule for its window records and the equalizer's order of final writes,
// for the proof of the credits term.
module drain_credits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_usable,
  input  logic        head_drop,
  input  logic [7:0]  head_tag,
  input  logic [7:0]  slot_modulation,
  input  logic [3:0]  slot_overrun,
  input  logic        frame_go,
  input  logic [1:0]  frame_slot,
  input  logic [31:0] write_data,
  input  logic        port_busy,
  input  logic [31:0] spb_rdata,
  input  logic        spc_tready,
  output logic        credits_check
);

  // WINDOW RECORDS
  // The scheduler starts or drops a window only while the order has room,
  // and never both in one cycle.
  logic order_full, window_start, window_drop;

  assign window_start = head_usable && !head_drop && !order_full;
  assign window_drop  = head_usable && head_drop && !order_full;

  // FINAL WRITES
  // A final frame writes positions 0 to 63 of one slot on consecutive edges,
  // because the engine's output lasts 64 cycles with its index counting up
  // and the equalizer delays it by eight edges of the drain's own clock. The
  // next frame may follow at once. A slot's next final frame comes only
  // after the drain has freed the slot, since no window starts in a slot
  // before then. Frames start at any time and in any slot that allows one.
  logic       writing, frame_start, slot_free;
  logic [1:0] write_slot, freed_slot;
  logic [5:0] write_position;
  logic [3:0] written;

  assign frame_start = frame_go && (!writing || write_position == 6'd63) && !written[frame_slot]
                       && !(writing && frame_slot == write_slot);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      writing        <= 1'b0;
      write_slot     <= '0;
      write_position <= '0;
      written        <= '0;
      freed_slot     <= '0;
    end else begin
      if (slot_free) begin
        written[freed_slot] <= 1'b0;
        freed_slot          <= freed_slot + 2'd1;
      end
      if (writing && write_position == 6'd63) begin
        writing             <= 1'b0;
        written[write_slot] <= 1'b1;
      end else if (writing) begin
        write_position <= write_position + 6'd1;
      end
      if (frame_start) begin
        writing        <= 1'b1;
        write_slot     <= frame_slot;
        write_position <= '0;
      end
    end

  pbl_recon_drain u_drain (
    .credits_alone   (credits_check),
    .clk             (clk),
    .rst_n           (rst_n),
    .window_start    (window_start),
    .window_drop     (window_drop),
    .head_tag        (head_tag),
    .order_full      (order_full),
    .slot_modulation (slot_modulation),
    .slot_overrun    (slot_overrun),
    .write_final     (writing),
    .write_slot      (write_slot),
    .write_position  (write_position),
    .write_data      (write_data),
    .port_busy       (port_busy),
    .drain_read      (),
    .drain_addr      (),
    .spb_rdata       (spb_rdata),
    .slot_free       (slot_free),
    .spc_tdata       (),
    .spc_tvalid      (),
    .spc_tready      (spc_tready),
    .spc_tlast       (),
    .symbol_done     (),
    .overrun         (),
    .busy            ()
  );

endmodule
