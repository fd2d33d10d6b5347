// Lane receiver: DDR capture, word alignment, receive window and lane FIFO.
module pbl_lane_rx #(
  parameter int EVENT_WIDTH = 8
) (
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,
  input  logic                   lane_frame,
  input  logic [2:0]             lane_data,

  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   soft_reset_request,   // one-cycle pulse
  output logic                   soft_reset_busy,
  output logic                   window_open,
  output logic [EVENT_WIDTH-1:0] overflow_events,      // events since the last cycle
  output logic [EVENT_WIDTH-1:0] align_error_events,

  input  logic                   smp_ready,
  output logic                   smp_valid,
  output logic [23:0]            smp_data,
  output logic [1:0]             smp_user              // {window end, window start}
);

  // LANE CLOCKS
  logic lane_clk_n;
  logic assembly_clk;
  logic assembly_enable;

  pbl_clk_inv u_fall_clk_inv (
    .clk   (lane_clk),
    .clk_n (lane_clk_n)
  );

  pbl_clk_gate u_assembly_clk_gate (
    .clk         (lane_clk),
    .enable      (assembly_enable),
    .test_enable (scan_en),
    .gclk        (assembly_clk)
  );

  // CAPTURE
  // Nothing stands between the pins and these eight flops, so that they can
  // be placed beside the pins on the short clock branch.
  logic       rise_frame;
  logic [2:0] rise_data;
  logic       fall_frame;
  logic [2:0] fall_data;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      rise_frame <= 1'b0;
      rise_data  <= '0;
    end else begin
      rise_frame <= lane_frame;
      rise_data  <= lane_data;
    end
  end

  always_ff @(posedge lane_clk_n or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      fall_frame <= 1'b0;
      fall_data  <= '0;
    end else begin
      fall_frame <= lane_frame;
      fall_data  <= lane_data;
    end
  end

  // SOFT RESET, LANE SIDE
  logic core_request;
  logic lane_request;
  logic lane_ack;

  pbl_sync u_request_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (core_request),
    .q     (lane_request)
  );

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_ack <= 1'b0;
    end else begin
      lane_ack <= lane_request;
    end
  end

  // RECEIVE WINDOW
  logic       frame_mark;
  logic       lane_window_open;
  logic [2:0] idle_count;
  logic       window_opening;
  logic       window_closing;

  assign frame_mark     = rise_frame;
  assign window_opening = frame_mark & ~lane_window_open;
  assign window_closing = lane_window_open & ~frame_mark & (idle_count == 3'd7);

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_window_open <= 1'b0;
      idle_count       <= '0;
    end else if (lane_request) begin
      lane_window_open <= 1'b0;
      idle_count       <= '0;
    end else if (frame_mark) begin
      lane_window_open <= 1'b1;
      idle_count       <= '0;
    end else if (lane_window_open) begin
      lane_window_open <= ~window_closing;
      idle_count       <= idle_count + 1'b1;
    end
  end

  // WORD ASSEMBLY
  logic        in_word;
  logic [1:0]  pair_count;
  logic [5:0]  pair;
  logic [17:0] word_head;
  logic        word_done;
  logic        word_restart;
  logic        end_pending;

  assign pair         = {rise_data, fall_data};
  assign word_done    = in_word & ~frame_mark & (pair_count == 2'd3);
  assign word_restart = in_word & frame_mark;

  // The gate opens on the frame mark itself so that the first pair of a
  // window is not lost while the window flag is still low. It is also held
  // open during reset, so the flops behind it see clock edges with the reset
  // low and are cleared even where the reset is low from power-up and makes no
  // edge of its own.
  assign assembly_enable = frame_mark | lane_window_open | end_pending | lane_request | ~lane_rst_n;

  always_ff @(posedge assembly_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_word    <= 1'b0;
      pair_count <= '0;
    end else if (lane_request) begin
      in_word    <= 1'b0;
      pair_count <= '0;
    end else if (frame_mark) begin
      in_word    <= 1'b1;
      pair_count <= 2'd1;
    end else if (in_word) begin
      in_word    <= pair_count != 2'd3;
      pair_count <= pair_count + 1'b1;
    end
  end

  always_ff @(posedge assembly_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      word_head <= '0;
    end else begin
      word_head <= {word_head[11:0], pair};
    end
  end

  // WINDOW MARKERS
  logic        start_pending;
  logic        window_started;
  logic        write_word;
  logic        fifo_write;
  logic        fifo_full;
  logic [25:0] fifo_write_data;
  logic        overflow_now;

  assign write_word      = word_done & ~end_pending;
  assign fifo_write      = end_pending | write_word;
  assign fifo_write_data = {end_pending, start_pending & ~end_pending, word_head, pair};
  assign overflow_now    = word_done & (fifo_full | end_pending);

  always_ff @(posedge assembly_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      start_pending  <= 1'b0;
      window_started <= 1'b0;
      end_pending    <= 1'b0;
    end else if (lane_request) begin
      start_pending  <= 1'b0;
      window_started <= 1'b0;
      end_pending    <= 1'b0;
    end else begin
      if (window_opening) begin
        start_pending <= 1'b1;
      end else if (window_closing || (write_word && !fifo_full)) begin
        start_pending <= 1'b0;
      end

      if (window_closing) begin
        window_started <= 1'b0;
      end else if (write_word && !fifo_full) begin
        window_started <= 1'b1;
      end

      if (window_closing && window_started) begin
        end_pending <= 1'b1;
      end else if (end_pending && !fifo_full) begin
        end_pending <= 1'b0;
      end
    end
  end

  // EVENT COUNTERS
  // The counts are Gray-coded, so the core side can take them at any time and
  // still see every event after a stop of its clock. They survive a soft reset
  // because the core side keeps its own copy of the last count it took.
  logic [EVENT_WIDTH-1:0] overflow_gray;   // assembly_clk
  logic [EVENT_WIDTH-1:0] align_gray;

  function automatic logic [EVENT_WIDTH-1:0] gray_to_binary(logic [EVENT_WIDTH-1:0] gray);
    for (int i = EVENT_WIDTH - 2; i >= 0; i--) begin
      gray[i] = gray[i] ^ gray[i + 1];
    end
    return gray;
  endfunction

  function automatic logic [EVENT_WIDTH-1:0] gray_increment(logic [EVENT_WIDTH-1:0] gray);
    logic [EVENT_WIDTH-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge assembly_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      overflow_gray <= '0;
    end else if (overflow_now && !lane_request) begin
      overflow_gray <= gray_increment(overflow_gray);
    end
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      align_gray <= '0;
    end else if (!lane_request && (word_restart || fall_frame)) begin
      align_gray <= gray_increment(align_gray);
    end
  end

  // LANE FIFO
  logic        fifo_read;
  logic        fifo_empty;
  logic [25:0] fifo_read_data;

  pbl_async_fifo #(
    .WIDTH      (26),
    .ADDR_WIDTH (3)
  ) u_fifo (
    .write_clk    (assembly_clk),
    .write_rst_n  (lane_rst_n),
    .write_clear  (lane_request),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data),
    .write_full   (fifo_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_clear   (soft_reset_busy),
    .read_enable  (fifo_read),
    .read_data    (fifo_read_data),
    .read_empty   (fifo_empty)
  );

  // STATUS INTO CORE
  logic [EVENT_WIDTH-1:0] overflow_gray_sync;
  logic [EVENT_WIDTH-1:0] overflow_seen;
  logic [EVENT_WIDTH-1:0] align_gray_sync;
  logic [EVENT_WIDTH-1:0] align_seen;

  pbl_sync u_window_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_window_open),
    .q     (window_open)
  );

  pbl_sync #(
    .WIDTH (EVENT_WIDTH)
  ) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_gray),
    .q     (overflow_gray_sync)
  );

  pbl_sync #(
    .WIDTH (EVENT_WIDTH)
  ) u_align_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (align_gray),
    .q     (align_gray_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen      <= '0;
      align_seen         <= '0;
      overflow_events    <= '0;
      align_error_events <= '0;
    end else begin
      overflow_seen      <= gray_to_binary(overflow_gray_sync);
      align_seen         <= gray_to_binary(align_gray_sync);
      overflow_events    <= gray_to_binary(overflow_gray_sync) - overflow_seen;
      align_error_events <= gray_to_binary(align_gray_sync) - align_seen;
    end
  end

  // SOFT RESET, CORE SIDE
  // The read side stays cleared and idle from the request until the lane has
  // dropped its acknowledge, so it restarts only after the write side is clear.
  logic core_ack;
  logic release_wait;

  pbl_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_ack),
    .q     (core_ack)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b0;
      release_wait <= 1'b0;
    end else if (core_request) begin
      core_request <= ~core_ack;
      release_wait <= core_ack;
    end else if (release_wait) begin
      release_wait <= core_ack;
    end else if (soft_reset_request) begin
      core_request <= 1'b1;
    end
  end

  assign soft_reset_busy = core_request | release_wait;

  // SAMPLE OUTPUT
  logic core_window_open;
  logic send_end;

  assign send_end  = soft_reset_request & ~soft_reset_busy & core_window_open;
  assign fifo_read = ~fifo_empty & smp_ready & ~soft_reset_busy & ~soft_reset_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid        <= 1'b0;
      smp_user         <= '0;
      smp_data         <= '0;
      core_window_open <= 1'b0;
    end else begin
      smp_valid <= send_end | fifo_read;
      if (send_end) begin
        smp_user <= 2'b10;
      end else if (fifo_read) begin
        smp_user <= fifo_read_data[25:24];
        smp_data <= fifo_read_data[23:0];
      end

      if (send_end) begin
        core_window_open <= 1'b0;
      end else if (fifo_read && fifo_read_data[24]) begin
        core_window_open <= 1'b1;
      end else if (fifo_read && fifo_read_data[25]) begin
        core_window_open <= 1'b0;
      end
    end
  end

endmodule
