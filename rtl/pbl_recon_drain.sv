// Output drain: window order, final spectrum reads and the spectrum stream.
module pbl_recon_drain (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        window_start,
  input  logic        window_drop,
  input  logic [7:0]  head_tag,
  output logic        order_full,

  input  logic [7:0]  slot_modulation,
  input  logic [3:0]  slot_overrun,

  input  logic        write_final,
  input  logic [1:0]  write_slot,
  input  logic [5:0]  write_position,
  input  logic [31:0] write_data,

  input  logic        port_busy,      // engine input reads spectrum port B this cycle
  output logic        drain_read,
  output logic [7:0]  drain_addr,
  input  logic [31:0] spb_rdata,
  output logic        slot_free,

  output logic [63:0] spc_tdata,
  output logic        spc_tvalid,
  input  logic        spc_tready,
  output logic        spc_tlast,
  output logic        symbol_done,
  output logic        overrun,
  output logic        busy
);

  localparam int ORDER_DEPTH  = 8;
  localparam int FIFO_DEPTH   = 4;
  localparam int READ_LATENCY = 3;

  function automatic logic [5:0] bitrev6(input logic [5:0] v);
    return {v[0], v[1], v[2], v[3], v[4], v[5]};
  endfunction

  // WINDOW ORDER
  // Records of started and dropped windows in start order. The issue side runs ahead of
  // the output side, and an entry is released when its last beat is in the output register.
  logic [3:0] push_ptr, issue_ptr, out_ptr;
  logic       order_drop [ORDER_DEPTH];
  logic [7:0] order_tag  [ORDER_DEPTH];

  assign order_full = (push_ptr - out_ptr) == 4'(ORDER_DEPTH);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      push_ptr <= '0;
    else if (window_start || window_drop)
      push_ptr <= push_ptr + 4'd1;

  always_ff @(posedge clk)
    if (window_start || window_drop) begin
      order_drop[push_ptr[2:0]] <= window_drop;
      order_tag[push_ptr[2:0]]  <= head_tag;
    end

  // FINAL WRITE PROGRESS
  logic       landed_valid;
  logic [1:0] landed_slot;
  logic [5:0] landed_position;
  logic [3:0] final_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      landed_valid    <= 1'b0;
      landed_slot     <= '0;
      landed_position <= '0;
    end else begin
      landed_valid    <= write_final;
      landed_slot     <= write_slot;
      landed_position <= write_position;
    end

  // READ ISSUE
  logic       issue_pending, issue_window;
  logic [1:0] drain_slot;
  logic [5:0] drain_bin;
  logic       bin_written, bin_forward, bin_taken;
  logic [2:0] credits_used;   // reads in flight plus words in the FIFO
  logic       forward_valid;

  assign issue_pending = issue_ptr != push_ptr;
  assign issue_window  = issue_pending && !order_drop[issue_ptr[2:0]];
  assign bin_written   = final_done[drain_slot]
                         || (landed_valid && landed_slot == drain_slot
                             && bitrev6(drain_bin) <= landed_position);
  assign drain_read    = issue_window && bin_written && credits_used != 3'(FIFO_DEPTH) && !port_busy;
  assign drain_addr    = {drain_slot, drain_bin};

  // The bin being written is taken from the write itself when nothing older is on its
  // way, so the first beat never waits for a frame on port B to end.
  assign bin_forward = issue_window && write_final && write_slot == drain_slot
                       && bitrev6(write_position) == drain_bin && credits_used == 3'd0 && !forward_valid;
  assign bin_taken   = drain_read || bin_forward;
  assign slot_free   = bin_taken && drain_bin == 6'd63;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_ptr  <= '0;
      drain_slot <= '0;
      drain_bin  <= '0;
      final_done <= '0;
    end else begin
      if (issue_pending && !issue_window)
        issue_ptr <= issue_ptr + 4'd1;
      if (bin_taken)
        drain_bin <= drain_bin + 6'd1;
      if (slot_free) begin
        issue_ptr              <= issue_ptr + 4'd1;
        drain_slot             <= drain_slot + 2'd1;
        final_done[drain_slot] <= 1'b0;
      end
      if (write_final && write_position == 6'd63)
        final_done[write_slot] <= 1'b1;
    end

  // READ RETURN
  logic [READ_LATENCY-1:0] return_valid;
  logic [1:0]              return_modulation [READ_LATENCY];
  logic                    return_overrun    [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      return_valid <= '0;
    else
      return_valid <= {return_valid[READ_LATENCY-2:0], drain_read};

  always_ff @(posedge clk) begin
    return_modulation[0] <= slot_modulation[2*drain_slot +: 2];
    return_overrun[0]    <= slot_overrun[drain_slot];
    for (int i = 1; i < READ_LATENCY; i++) begin
      return_modulation[i] <= return_modulation[i-1];
      return_overrun[i]    <= return_overrun[i-1];
    end
  end

  // BEAT FIFO
  // Read data enters the FIFO straight from the memory's output register.
  logic [2:0]  fifo_wr_ptr, fifo_rd_ptr;
  logic [31:0] fifo_word       [FIFO_DEPTH];
  logic [1:0]  fifo_modulation [FIFO_DEPTH];
  logic        fifo_overrun    [FIFO_DEPTH];
  logic        fifo_pop, fifo_nonempty;

  assign fifo_nonempty = fifo_wr_ptr != fifo_rd_ptr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fifo_wr_ptr <= '0;
    else if (return_valid[READ_LATENCY-1])
      fifo_wr_ptr <= fifo_wr_ptr + 3'd1;

  always_ff @(posedge clk)
    if (return_valid[READ_LATENCY-1]) begin
      fifo_word[fifo_wr_ptr[1:0]]       <= spb_rdata;
      fifo_modulation[fifo_wr_ptr[1:0]] <= return_modulation[READ_LATENCY-1];
      fifo_overrun[fifo_wr_ptr[1:0]]    <= return_overrun[READ_LATENCY-1];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      credits_used <= '0;
    else
      credits_used <= credits_used + 3'(drain_read) - 3'(fifo_pop);

  // FORWARDED WORD
  logic [31:0] forward_word;
  logic [1:0]  forward_modulation;
  logic        forward_overrun;
  logic        forward_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      forward_valid <= 1'b0;
    else if (bin_forward)
      forward_valid <= 1'b1;
    else if (forward_pop)
      forward_valid <= 1'b0;

  always_ff @(posedge clk)
    if (bin_forward) begin
      forward_word       <= write_data;
      forward_modulation <= slot_modulation[2*drain_slot +: 2];
      forward_overrun    <= slot_overrun[drain_slot];
    end

  // OUTPUT BEAT
  logic        out_pending, out_is_drop, out_load;
  logic [5:0]  out_bin;
  logic [31:0] head_word;
  logic [1:0]  head_modulation;
  logic        head_overrun;
  logic [2:0]  idx_re, idx_im;

  assign out_pending     = out_ptr != push_ptr;
  assign out_is_drop     = order_drop[out_ptr[2:0]];
  assign head_word       = forward_valid ? forward_word       : fifo_word[fifo_rd_ptr[1:0]];
  assign head_modulation = forward_valid ? forward_modulation : fifo_modulation[fifo_rd_ptr[1:0]];
  assign head_overrun    = forward_valid ? forward_overrun    : fifo_overrun[fifo_rd_ptr[1:0]];

  // A drop record is sent only after the issue side has passed it, so that the
  // issue pointer never trails the output pointer.
  assign out_load    = (!spc_tvalid || spc_tready) && out_pending
                       && (out_is_drop ? issue_ptr != out_ptr : forward_valid || fifo_nonempty);
  assign forward_pop = out_load && !out_is_drop && forward_valid;
  assign fifo_pop    = out_load && !out_is_drop && !forward_valid;

  pbl_recon_slice u_slice_re (
    .z           (head_word[11:0]),
    .levels_log2 ((head_modulation == 2'd0) ? 2'd1 : head_modulation),
    .idx         (idx_re),
    .level       ()
  );

  pbl_recon_slice u_slice_im (
    .z           (head_word[23:12]),
    .levels_log2 (head_modulation),
    .idx         (idx_im),
    .level       ()
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_ptr     <= '0;
      out_bin     <= '0;
      fifo_rd_ptr <= '0;
      spc_tvalid  <= 1'b0;
      spc_tlast   <= 1'b0;
    end else if (out_load) begin
      spc_tvalid <= 1'b1;
      if (out_is_drop) begin
        spc_tlast <= 1'b1;
        out_ptr   <= out_ptr + 4'd1;
      end else begin
        spc_tlast   <= out_bin == 6'd63;
        out_bin     <= out_bin + 6'd1;
        if (fifo_pop)
          fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
        if (out_bin == 6'd63)
          out_ptr <= out_ptr + 4'd1;
      end
    end else if (spc_tready) begin
      spc_tvalid <= 1'b0;
    end

  logic        beat_overrun, beat_drop;
  logic [7:0]  beat_tag, beat_reliability;
  logic [5:0]  beat_bin;
  logic [2:0]  beat_idx_re, beat_idx_im;
  logic [11:0] beat_z_re, beat_z_im;

  always_ff @(posedge clk)
    if (out_load) begin
      beat_tag <= order_tag[out_ptr[2:0]];
      if (out_is_drop)
        {beat_overrun, beat_drop, beat_bin, beat_reliability, beat_idx_im, beat_idx_re, beat_z_im, beat_z_re} <= {2'b01, 44'd0};
      else
        {beat_overrun, beat_drop, beat_bin, beat_reliability, beat_idx_im, beat_idx_re, beat_z_im, beat_z_re}
          <= {head_overrun, 1'b0, out_bin, head_word[31:24], idx_im, idx_re, head_word[23:0]};
    end

  assign spc_tdata = {beat_overrun, beat_drop, beat_tag, beat_bin, beat_reliability, 2'b00, beat_idx_im, beat_idx_re,
                      16'(signed'(beat_z_im)), 16'(signed'(beat_z_re))};

  // COUNTER PULSES
  logic beat_last_window;

  assign beat_last_window = spc_tvalid && spc_tready && spc_tlast && !beat_drop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbol_done <= 1'b0;
      overrun     <= 1'b0;
    end else begin
      symbol_done <= beat_last_window;
      overrun     <= beat_last_window && beat_overrun;
    end

  // The pulses count as work so that a gated clock still takes the edge that ends them.
  assign busy = out_pending || credits_used != 3'd0 || forward_valid || spc_tvalid
                || symbol_done || overrun;

endmodule
