// Pulse detector: sample power, short and long sums, hysteresis threshold.
module pbl_detect (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [1:0]  smp_user,

  input  logic [7:0]  thr_on,
  input  logic [7:0]  thr_off,

  output logic        trail_en,       // sample memory port A read
  output logic [7:0]  trail_addr,
  input  logic [23:0] trail_sample,
  input  logic [7:0]  rx_base,        // address of the window's sample 0

  output logic        step_valid,
  output logic        step_sample,    // 0 for a flush step at the window end
  output logic        step_start,
  output logic        step_last,
  output logic        step_h,
  output logic [23:0] step_data,

  output logic        pulse,
  output logic        window_open,
  output logic        busy
);

  localparam int STAGES = 14;

  // INPUT BUFFER
  // Eight entries hold a whole lane FIFO backlog arriving one word a cycle,
  // because the partition never drops smp_tready and steps take two cycles.
  logic [25:0] head;
  logic        empty, full, take;

  pbl_reg_fifo #(.WIDTH(26), .DEPTH(8)) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (smp_valid),
    .push_data ({smp_user, smp_data}),
    .pop       (take),
    .head      (head),
    .empty     (empty),
    .full      (full)
  );

  // SEQUENCER
  // Steps issue on even cycles only. Trailing reads then reach port A on odd
  // cycles and the blanker's writes on even ones, so the two never meet.
  logic       phase;
  logic [2:0] flush_left;
  logic [7:0] count;
  logic [6:0] filled;
  logic       issue, issue_sample, issue_start, issue_last;
  logic [7:0] number;

  wire head_end   = head[25];
  wire head_start = head[24];

  always_comb begin
    issue        = 1'b0;
    issue_sample = 1'b0;
    issue_start  = 1'b0;
    issue_last   = 1'b0;
    take         = 1'b0;
    if (!phase) begin
      if (flush_left != '0) begin
        issue      = 1'b1;
        issue_last = flush_left == 3'd1;
      end else if (!empty) begin
        if (head_end || (head_start && window_open)) begin
          take  = head_end;
          issue = window_open;
        end else begin
          take         = 1'b1;
          issue        = head_start || window_open;
          issue_sample = issue;
          issue_start  = head_start;
        end
      end
    end
  end

  assign number = issue_start ? 8'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 1'b0;
      flush_left  <= '0;
      window_open <= 1'b0;
      count       <= '0;
      filled      <= '0;
    end else begin
      phase <= !phase;
      if (issue && !issue_sample) begin
        flush_left  <= (flush_left == '0) ? 3'd6 : flush_left - 3'd1;
        window_open <= 1'b0;
      end
      if (issue_sample) begin
        window_open <= 1'b1;
        count       <= number + 8'd1;
        filled      <= issue_start ? 7'd1 : (filled == 7'd64 ? filled : filled + 7'd1);
      end
    end
  end

  // STEP PIPELINE
  // Stage k holds a step k cycles after its issue. The trailing read data
  // arrives in stage 4, the sums are complete after stage 10 and h leaves
  // stage 14.
  logic              stage_valid  [1:STAGES];
  logic              stage_sample [1:STAGES];
  logic              stage_start  [1:STAGES];
  logic              stage_last   [1:STAGES];
  logic              stage_trail  [1:STAGES];   // p[n-64] exists
  logic              stage_armed  [1:STAGES];   // n >= 63
  logic [23:0]       stage_data   [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) stage_valid[s] <= 1'b0;
      trail_en <= 1'b0;
    end else begin
      stage_valid[1] <= issue;
      for (int s = 2; s <= STAGES; s++) stage_valid[s] <= stage_valid[s-1];
      trail_en <= issue_sample && !issue_start && filled == 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    stage_sample[1] <= issue_sample;
    stage_start[1]  <= issue_start;
    stage_last[1]   <= issue_last;
    stage_trail[1]  <= issue_sample && !issue_start && filled == 7'd64;
    stage_armed[1]  <= !issue_start && filled >= 7'd63;
    stage_data[1]   <= head[23:0];
    trail_addr      <= rx_base + number - 8'd64;
    for (int s = 2; s <= STAGES; s++) begin
      stage_sample[s] <= stage_sample[s-1];
      stage_start[s]  <= stage_start[s-1];
      stage_last[s]   <= stage_last[s-1];
      stage_trail[s]  <= stage_trail[s-1];
      stage_armed[s]  <= stage_armed[s-1];
      stage_data[s]   <= stage_data[s-1];
    end
  end

  // POWER
  // One squarer pair serves both terms. Its input register takes the
  // trailing sample in stage 4 (even cycles) and the new sample in stage 5
  // (odd cycles). Each square is split into two 12 x 6 products.
  logic signed [11:0] square_i, square_q;
  logic signed [17:0] upper_i, upper_q;
  logic signed [17:0] lower_i, lower_q;
  logic [15:0]        power, power_trail;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      square_i <= stage_trail[4] ? trail_sample[11:0]  : 12'sd0;
      square_q <= stage_trail[4] ? trail_sample[23:12] : 12'sd0;
    end else begin
      square_i <= stage_data[5][11:0];
      square_q <= stage_data[5][23:12];
    end
  end

  always_ff @(posedge clk) begin
    upper_i <= square_i * $signed(square_i[11:6]);
    upper_q <= square_q * $signed(square_q[11:6]);
    lower_i <= square_i * $signed({1'b0, square_i[5:0]});
    lower_q <= square_q * $signed({1'b0, square_q[5:0]});
  end

  always_ff @(posedge clk) begin
    power <= 16'(((24'(upper_i) <<< 6) + 24'(lower_i) + (24'(upper_q) <<< 6) + 24'(lower_q)) >> 8);
    if (stage_valid[7]) power_trail <= power;
  end

  // SLIDING SUMS
  // Steps are at least two cycles apart, so each sum is added in two halves
  // on consecutive cycles and is whole again before the next step reads it.
  // A start step clears the sums in stage 2. The step before it is always a
  // flush step, which leaves the sums alone.
  logic [15:0]        recent [8];
  logic signed [16:0] long_change, short_change;
  logic [10:0]        long_low;
  logic [10:0]        long_high;
  logic [9:0]         short_low;
  logic [8:0]         short_high;
  logic               long_carry, short_carry;
  logic [21:0]        long_sum;
  logic [18:0]        short_sum;

  wire clear_sums = stage_valid[2] && stage_start[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) recent[k] <= '0;
      long_change  <= '0;
      short_change <= '0;
      long_low     <= '0;
      long_high    <= '0;
      long_carry   <= 1'b0;
      short_low    <= '0;
      short_high   <= '0;
      short_carry  <= 1'b0;
    end else if (clear_sums) begin
      for (int k = 0; k < 8; k++) recent[k] <= '0;
      long_low   <= '0;
      long_high  <= '0;
      short_low  <= '0;
      short_high <= '0;
    end else begin
      if (stage_valid[8] && stage_sample[8]) begin
        long_change  <= $signed({1'b0, power}) - $signed({1'b0, power_trail});
        short_change <= $signed({1'b0, power}) - $signed({1'b0, recent[7]});
        for (int k = 1; k < 8; k++) recent[k] <= recent[k-1];
        recent[0] <= power;
      end
      if (stage_valid[9] && stage_sample[9]) begin
        {long_carry, long_low}   <= 12'(long_low) + 12'(long_change[10:0]);
        {short_carry, short_low} <= 11'(short_low) + 11'(short_change[9:0]);
      end
      if (stage_valid[10] && stage_sample[10]) begin
        long_high  <= long_high + 11'($signed(long_change[16:11])) + 11'(long_carry);
        short_high <= short_high + 9'($signed(short_change[16:10])) + 9'(short_carry);
      end
    end
  end

  assign long_sum  = {long_high, long_low};
  assign short_sum = {short_high, short_low};

  // THRESHOLD COMPARES
  // thr_on * L is formed in stage 11 and thr_off * L in stage 12 on the same
  // nibble multipliers. Each is summed a stage later and compared the stage
  // after that, so h[n-1] only picks a result in stage 14. S is taken in
  // stage 11, before the next step changes it, and held for both compares.
  logic [7:0]  threshold;
  logic [25:0] limit_low, limit_high;
  logic [29:0] limit;
  logic [18:0] short_held, short_compared;
  logic        above, above_on;
  logic        h_prev, h_next;

  always_ff @(posedge clk) begin
    threshold  <= stage_valid[10] ? thr_on : thr_off;
    limit_low  <= 26'(threshold[3:0]) * long_sum;
    limit_high <= 26'(threshold[7:4]) * long_sum;
    limit      <= 30'(limit_low) + (30'(limit_high) << 4);
    if (stage_valid[11]) short_held <= short_sum;
    if (stage_valid[12]) short_compared <= short_held;
    if (stage_valid[13]) above_on <= above;
  end

  assign above = 30'({short_compared, 7'd0}) > limit;

  // PULSE STATE
  always_comb begin
    h_next = 1'b0;
    if (stage_sample[14] && stage_armed[14]) h_next = h_prev ? above : above_on;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_prev     <= 1'b0;
      pulse      <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= stage_valid[14];
      pulse      <= stage_valid[14] && stage_sample[14] && h_next && !h_prev;
      if (stage_valid[14] && stage_sample[14]) h_prev <= h_next;
    end
  end

  always_ff @(posedge clk) begin
    step_sample <= stage_sample[14];
    step_start  <= stage_start[14];
    step_last   <= stage_last[14];
    step_h      <= h_next;
    step_data   <= stage_data[14];
  end

  // ACTIVITY
  logic in_flight;

  always_comb begin
    in_flight = step_valid || pulse;
    for (int s = 1; s <= STAGES; s++) in_flight = in_flight || stage_valid[s];
  end

  assign busy = !empty || window_open || flush_left != '0 || in_flight;

  // ASSERTIONS
  input_room: assert property (@(posedge clk) disable iff (!rst_n) smp_valid |-> !full || take)
    else $error("pbl_detect: sample arrived at a full input buffer");

endmodule
