// Soft blanker: weights from the pulse state, sample memory writes, blanked stream.
module pbl_blank #(
  parameter int BUFFER_DEPTH = 6      // the pin slice behind it holds two more beats
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bypass,

  input  logic        step_valid,
  input  logic        step_sample,
  input  logic        step_start,
  input  logic        step_last,
  input  logic        step_h,
  input  logic [23:0] step_data,

  output logic        write_en,       // sample memory port A write
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,

  output logic        blk_valid,
  input  logic        blk_ready,
  output logic [31:0] blk_data,
  output logic        blk_last,

  output logic        rx_open,
  output logic        rx_start,
  output logic        rx_end,
  output logic [15:0] n_written,
  output logic [7:0]  rx_base,        // address of sample 0

  output logic        dropped,
  output logic        lost,
  output logic        busy
);

  localparam logic [29:0] FILLER = 30'h3000_0000;

  // LOOK-AHEAD WINDOW
  // Index k of the window holds the pulse state of sample n-k, where n is the
  // sample of the current step, so the sample leaving the delay line sits at 7.
  logic [13:0] history;
  logic [23:0] delay [7];
  logic [6:0]  present;
  logic [14:0] window;
  logic [13:0] history_base;
  logic [6:0]  present_base;
  logic        first_pending;

  assign history_base = step_start ? '0 : history;
  assign present_base = step_start ? '0 : present;
  assign window       = {history_base, step_h};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history       <= '0;
      present       <= '0;
      first_pending <= 1'b0;
    end else if (step_valid) begin
      history       <= window[13:0];
      present       <= {present_base[5:0], step_sample};
      first_pending <= step_start || (first_pending && !present_base[6]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      delay[0] <= step_data;
      for (int k = 1; k < 7; k++) delay[k] <= delay[k-1];
    end
  end

  // WEIGHT
  logic [3:0]  weight;
  logic        emit;
  logic [23:0] sample;

  always_comb begin
    weight = 4'd15;
    for (int d = 7; d >= 0; d--) begin
      if (window[7 - d] || window[7 + d]) weight = 4'(2 * d);
    end
    if (bypass) weight = 4'd15;
  end

  assign emit   = step_valid && present_base[6];
  assign sample = delay[6];

  // MEMORY WRITE
  // The write address runs on across receive windows, so a window still in
  // flight keeps its samples when the next one starts. Between windows
  // rx_base already holds the address the next window starts at.
  logic       write_last, end_pending;
  logic [7:0] write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en    <= 1'b0;
      rx_open     <= 1'b0;
      rx_start    <= 1'b0;
      end_pending <= 1'b0;
      rx_end      <= 1'b0;
      n_written   <= '0;
      write_next  <= '0;
      rx_base     <= '0;
    end else begin
      write_en    <= emit;
      rx_start    <= emit && first_pending;
      end_pending <= write_en && write_last;
      rx_end      <= end_pending;
      if (emit) write_next <= write_next + 8'd1;
      if (emit && first_pending) begin
        rx_open   <= 1'b1;
        n_written <= '0;
      end
      if (write_en) n_written <= n_written + 16'd1;
      if (end_pending) begin
        rx_open <= 1'b0;
        rx_base <= write_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      write_addr <= write_next;
      write_data <= {3'd0, weight == 4'd0, weight, sample};
      write_last <= step_last;
    end
  end

  // BLANKED SAMPLE
  // Formed a cycle after the memory word, from its own fields. Below weight
  // 15 the gain is 2d, so rnd(x * 2d, 4) is taken as rnd(x * d, 3).
  logic [2:0]         distance;
  logic               full_gain;
  logic signed [15:0] scaled_i, scaled_q;
  logic [11:0]        blank_i, blank_q;
  logic               beat_valid, beat_last;
  logic [29:0]        beat_data;

  assign distance  = write_data[27:25];
  assign full_gain = write_data[27:24] == 4'd15;
  assign scaled_i  = $signed(write_data[11:0]) * $signed({1'b0, distance}) + 16'sd4;
  assign scaled_q  = $signed(write_data[23:12]) * $signed({1'b0, distance}) + 16'sd4;
  assign blank_i   = full_gain ? write_data[11:0] : 12'(scaled_i >>> 3);
  assign blank_q   = full_gain ? write_data[23:12] : 12'(scaled_q >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) beat_valid <= 1'b0;
    else        beat_valid <= write_en;
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      beat_data <= {1'b0, write_data[28:24], blank_q, blank_i};
      beat_last <= write_last;
    end
  end

  // OUTPUT BUFFER AND FILLERS
  // A sample that finds the buffer full, or arrives while fillers are owed,
  // becomes an owed filler. Only one owed TLAST is tracked, by its position
  // among the owed fillers.
  logic        fifo_push, fifo_empty, fifo_full;
  logic [30:0] fifo_head, fifo_data;
  logic [7:0]  owed;
  logic        owed_last;
  logic [7:0]  owed_last_at;
  logic        send_filler, replace, last_free;

  assign send_filler = owed != '0 && !fifo_full;
  assign replace     = beat_valid && (owed != '0 || fifo_full);
  assign last_free   = !owed_last || (send_filler && owed_last_at == '0);
  assign fifo_push   = send_filler || (beat_valid && !replace);
  assign fifo_data   = send_filler ? {owed_last && owed_last_at == '0, FILLER} : {beat_last, beat_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed         <= '0;
      owed_last    <= 1'b0;
      owed_last_at <= '0;
      dropped      <= 1'b0;
      lost         <= 1'b0;
    end else begin
      dropped <= replace;
      lost    <= replace && owed == 8'd255;
      owed    <= owed + 8'(replace && owed != 8'd255) - 8'(send_filler);
      if (send_filler && owed_last) begin
        owed_last    <= owed_last_at != '0;
        owed_last_at <= owed_last_at - 8'd1;
      end
      if (replace && beat_last && owed != 8'd255 && last_free) begin
        owed_last    <= 1'b1;
        owed_last_at <= owed - 8'(send_filler);
      end
    end
  end

  pbl_reg_fifo #(.WIDTH(31), .DEPTH(BUFFER_DEPTH)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (fifo_data),
    .pop       (blk_valid && blk_ready),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // The buffer's words have no reset, so TLAST is held low while no beat is
  // offered to keep the port known from reset on.
  assign blk_valid = !fifo_empty;
  assign blk_data  = {2'd0, fifo_head[29:0]};
  assign blk_last  = !fifo_empty && fifo_head[30];

  assign busy = present != '0 || write_en || beat_valid || rx_open || rx_start || end_pending || rx_end
             || !fifo_empty || owed != '0 || dropped || lost;

endmodule
