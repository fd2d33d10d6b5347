// Window start, slot state and oldest-first frame issue to the engine.
module pbl_recon_sched (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 head_valid,
  input  logic                 head_ready,
  input  logic                 head_drop,
  input  logic [7:0]           head_address,
  input  logic                 head_overwritten,
  input  logic [1:0]           modulation,
  output logic                 head_pop,
  output logic                 window_start,
  output logic                 window_drop,
  input  logic                 order_full,

  input  logic                 sma_write,
  input  logic [7:0]           sma_addr,

  input  logic                 frame_done,
  input  logic [1:0]           done_slot,
  input  logic                 done_final,
  input  logic                 slot_free,

  output logic                 smb_en,
  output logic [7:0]           smb_addr,
  output logic                 spb_en,
  output logic [7:0]           spb_addr,
  output logic                 read_valid,
  output logic                 read_start,
  output logic                 read_use_x,
  output logic                 read_conj,
  output logic [4:0]           read_tag,

  output logic [7:0]           slot_modulation,
  output logic [3:0]           slot_overrun,
  output logic [2:0]           windows_in_flight,
  output logic                 busy
);

  localparam int SLOTS      = 4;
  localparam int LAST_FRAME = 6;

  // SLOT STATE
  logic [1:0]  next_slot;                   // slot of the next window to start
  logic [1:0]  oldest_slot;                 // next slot the drain frees
  logic [2:0]  slots_used;
  logic [3:0]  computing;                   // started, final frame not yet written
  logic [3:0]  pending;                     // a frame is issued and not yet written
  logic [3:0]  watching;                    // refill reads still to come
  logic [3:0]  overrun_flag;
  logic [2:0]  next_frame      [SLOTS];
  logic [7:0]  first_address   [SLOTS];     // sample memory address of p
  logic [1:0]  window_modulation [SLOTS];

  // WINDOW START AND DROP
  // The queue head is ignored for two cycles after a pop so that the next entry and
  // its flags have settled.
  logic [1:0] holdoff;
  logic       head_usable;

  assign head_usable  = head_valid && holdoff == 2'd0 && !order_full;
  assign window_start = head_usable && !head_drop && head_ready && slots_used != 3'(SLOTS);
  assign window_drop  = head_usable && head_drop;
  assign head_pop     = window_start || window_drop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      holdoff <= '0;
    else if (head_pop)
      holdoff <= 2'd2;
    else if (holdoff != 2'd0)
      holdoff <= holdoff - 2'd1;

  // FRAME CHOICE
  // A frame whose last write is issued in this cycle counts as written, because the
  // memory shows a write to reads from the next cycle on.
  logic [3:0] ready;
  logic       chosen_valid;
  logic [1:0] chosen_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      ready[s] = computing[s] && next_frame[s] <= 3'(LAST_FRAME)
                 && (!pending[s] || (frame_done && done_slot == 2'(s)));

    chosen_valid = 1'b0;
    chosen_slot  = oldest_slot;
    for (int age = SLOTS - 1; age >= 0; age--)
      if (ready[2'(oldest_slot + 2'(age))]) begin
        chosen_valid = 1'b1;
        chosen_slot  = 2'(oldest_slot + 2'(age));
      end
  end

  // READ SEQUENCER
  logic       frame_active;
  logic [5:0] read_index;
  logic [1:0] frame_slot;
  logic [2:0] frame_number;
  logic       frame_samples, frame_spectrum;
  logic       read_last, frame_load;

  assign read_last  = frame_active && read_index == 6'd63;
  assign frame_load = chosen_valid && (!frame_active || read_last);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_active   <= 1'b0;
      read_index     <= '0;
      frame_slot     <= '0;
      frame_number   <= '0;
      frame_samples  <= 1'b0;
      frame_spectrum <= 1'b0;
      smb_addr       <= '0;
    end else if (frame_load) begin
      frame_active   <= 1'b1;
      read_index     <= '0;
      frame_slot     <= chosen_slot;
      frame_number   <= next_frame[chosen_slot];
      frame_samples  <= !next_frame[chosen_slot][0];
      frame_spectrum <= next_frame[chosen_slot] != 3'd0;
      smb_addr       <= first_address[chosen_slot];
    end else if (read_last) begin
      frame_active   <= 1'b0;
    end else if (frame_active) begin
      read_index     <= read_index + 6'd1;
      smb_addr       <= smb_addr + 8'd1;
    end

  // Hold a read off the address that port A writes in the same cycle, because
  // the memory has no conflict handling. Only a window already marked overrun
  // can meet such a write.
  assign smb_en     = frame_active && frame_samples && !(sma_write && sma_addr == smb_addr);
  assign spb_en     = frame_active && frame_spectrum;
  assign spb_addr   = {frame_slot, read_index};
  assign read_valid = frame_active;
  assign read_start = read_index == 6'd0;
  assign read_conj  = frame_number[0];
  assign read_use_x = frame_spectrum && !frame_number[0];
  assign read_tag   = {frame_number, frame_slot};

  // SLOT UPDATES
  // A window is marked overrun by the write to the address just before its
  // first, which is the 256th write from sample p on.
  logic       last_refill_read;
  logic [7:0] sma_follow;

  assign last_refill_read = read_last && frame_number == 3'(LAST_FRAME);
  assign sma_follow       = sma_addr + 8'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_slot    <= '0;
      oldest_slot  <= '0;
      slots_used   <= '0;
      computing    <= '0;
      pending      <= '0;
      watching     <= '0;
      overrun_flag <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        next_frame[s]        <= '0;
        first_address[s]     <= '0;
        window_modulation[s] <= '0;
      end
    end else begin
      if (frame_done) begin
        pending[done_slot] <= 1'b0;
        if (done_final)
          computing[done_slot] <= 1'b0;
      end

      if (frame_load) begin
        pending[chosen_slot]    <= 1'b1;
        next_frame[chosen_slot] <= next_frame[chosen_slot] + 3'd1;
      end

      if (last_refill_read)
        watching[frame_slot] <= 1'b0;

      for (int s = 0; s < SLOTS; s++)
        if (watching[s] && sma_write && sma_follow == first_address[s])
          overrun_flag[s] <= 1'b1;

      if (window_start) begin
        computing[next_slot]         <= 1'b1;
        pending[next_slot]           <= 1'b0;
        watching[next_slot]          <= 1'b1;
        overrun_flag[next_slot]      <= head_overwritten || (sma_write && sma_follow == head_address);
        next_frame[next_slot]        <= '0;
        first_address[next_slot]     <= head_address;
        window_modulation[next_slot] <= modulation;
        next_slot                    <= next_slot + 2'd1;
      end

      if (slot_free)
        oldest_slot <= oldest_slot + 2'd1;

      slots_used <= slots_used + 3'(window_start) - 3'(slot_free);
    end

  // WINDOWS IN FLIGHT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      windows_in_flight <= '0;
    else
      windows_in_flight <= windows_in_flight + 3'(window_start) - 3'(frame_done && done_final);

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      slot_modulation[2*s +: 2] = window_modulation[s];
      slot_overrun[s]           = overrun_flag[s];
    end

  assign busy = slots_used != 3'd0 || frame_active;

endmodule
