// Induction of the credits term on the drain, with the invariants that make it inductive.
module drain_credits_induction (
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
  input  logic        spc_tready
);

  logic credits_check;

  drain_credits u_model (.*);

  // The model starts in reset.
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // WINDOW ORDER
  // Records between the output and issue pointers are drops, the issue
  // pointer never trails the output pointer, and at most eight are queued.
  logic [3:0] queued, issued;
  logic       issue_real, out_real;

  assign queued     = u_model.u_drain.push_ptr - u_model.u_drain.out_ptr;
  assign issued     = u_model.u_drain.issue_ptr - u_model.u_drain.out_ptr;
  assign issue_real = u_model.u_drain.issue_pending && !u_model.u_drain.order_drop[u_model.u_drain.issue_ptr[2:0]];
  assign out_real   = u_model.u_drain.out_pending && !u_model.u_drain.order_drop[u_model.u_drain.out_ptr[2:0]];

  // WORDS IN TRANSIT
  // Reads in flight, FIFO words and the forwarded word are the bins taken
  // and not yet sent: the rest of the output window if the issue side has
  // passed it, and the bins taken of the issue window.
  logic [2:0] returning, stored;
  logic [6:0] in_transit, expected;

  assign returning  = 3'(u_model.u_drain.return_valid[0]) + 3'(u_model.u_drain.return_valid[1])
                      + 3'(u_model.u_drain.return_valid[2]);
  assign stored     = u_model.u_drain.fifo_wr_ptr - u_model.u_drain.fifo_rd_ptr;
  assign in_transit = 7'(u_model.u_drain.credits_used) + 7'(u_model.u_drain.forward_valid);
  assign expected   = (issued != 4'd0 && out_real ? 7'd64 - 7'(u_model.u_drain.out_bin) : 7'd0)
                      + (issue_real ? 7'(u_model.u_drain.drain_bin) : 7'd0)
                      - (issued == 4'd0 && issue_real ? 7'(u_model.u_drain.out_bin) : 7'd0);

  always_comb begin
    assert (queued <= 4'd8);
    assert (issued <= queued);
    for (int k = 1; k < 8; k++)
      if (4'(k) < issued) assert (u_model.u_drain.order_drop[3'(u_model.u_drain.out_ptr[2:0] + 3'(k))]);
    assert (stored <= 3'd4);
    assert (u_model.u_drain.credits_used <= 3'd4);
    assert (u_model.u_drain.credits_used == returning + stored);
    assert (issue_real || u_model.u_drain.drain_bin == 6'd0);
    assert (out_real || u_model.u_drain.out_bin == 6'd0);
    assert (issued != 4'd0 || !issue_real || u_model.u_drain.out_bin <= u_model.u_drain.drain_bin);
    assert (in_transit == expected);
  end

  // FINAL WRITES
  // The model's record of written slots is the drain's, and the write before
  // the current one is the one the drain has landed.
  always_comb begin
    assert (u_model.u_drain.drain_slot == u_model.freed_slot);
    assert (u_model.u_drain.final_done == u_model.written);
    assert (!u_model.writing || !u_model.written[u_model.write_slot]);
    assert (!u_model.writing || u_model.write_position == 6'd0
            || (u_model.u_drain.landed_valid && u_model.u_drain.landed_slot == u_model.write_slot
                && u_model.u_drain.landed_position == u_model.write_position - 6'd1));
    assert (!u_model.writing || u_model.write_position != 6'd0 || !u_model.u_drain.landed_valid
            || u_model.u_drain.landed_position == 6'd63);
    assert (!u_model.u_drain.landed_valid || u_model.u_drain.landed_position == 6'd63 || u_model.writing);
  end

  // PROPERTY
  always_comb assert (!credits_check);

endmodule
