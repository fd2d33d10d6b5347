// Control stream, window position queue, channel sets and partition registers.
module pbl_ctl (
  input  logic        clk,            // gated datapath clock
  input  logic        reg_clk,        // free clock of the register block
  input  logic        rst_n,
  input  logic        clk_active,     // clk has an edge at the end of this cycle

  input  logic        ctl_valid,
  input  logic [63:0] ctl_data,
  input  logic        ctl_last,
  input  logic [1:0]  ctl_user,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        receiving,
  input  logic        rx_open,
  input  logic        rx_start,
  input  logic        rx_end,
  input  logic [15:0] n_written,
  input  logic [7:0]  rx_base,
  input  logic        sma_write,      // sample memory port A write
  input  logic [7:0]  sma_addr,

  output logic        head_valid,
  output logic        head_ready,
  output logic        head_drop,
  output logic [15:0] head_p,
  output logic [7:0]  head_tag,
  output logic [7:0]  head_address,   // sample memory address of p
  output logic        head_overwritten,
  input  logic        head_pop,
  input  logic [2:0]  windows_in_flight,
  output logic [1:0]  modulation,
  input  logic        symbol_done,    // one reg_clk cycle per event

  output logic        chm_en,         // channel memory write, straight to its port registers
  output logic [5:0]  chm_addr,
  output logic [63:0] chm_wdata,

  output logic        bypass,
  output logic [7:0]  thr_on,
  output logic [7:0]  thr_off,
  input  logic        pulse_seen,     // one reg_clk cycle per event
  input  logic        blank_dropped,
  input  logic        blank_lost,

  output logic        busy
);

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {TYPE_POSITION, TYPE_HEADER, TYPE_WORD, TYPE_RESERVED} beat_type_t;

  wire beat_position = ctl_valid && ctl_user == TYPE_POSITION;
  wire beat_header   = ctl_valid && ctl_user == TYPE_HEADER;
  wire beat_word     = ctl_valid && ctl_user == TYPE_WORD;
  wire beat_reserved = ctl_valid && ctl_user == TYPE_RESERVED;

  // CHANNEL SETS
  typedef enum logic [1:0] {SET_IDLE, SET_LOAD, SET_SKIP} set_state_t;

  set_state_t set_state;
  logic [5:0] word;
  logic       set_valid;
  logic [7:0] set_number;
  logic       in_flight, loading;
  logic       set_error, set_dropped;

  assign in_flight = windows_in_flight != '0 || head_pop;
  assign loading   = set_state == SET_LOAD;

  always_comb begin
    set_error   = 1'b0;
    set_dropped = 1'b0;
    if (beat_header) begin
      set_error   = set_state == SET_LOAD;
      set_dropped = in_flight;
    end else if (beat_word) begin
      case (set_state)
        SET_LOAD: set_error = ctl_last != (word == 6'd63);
        SET_IDLE: set_error = 1'b1;
        default:  set_error = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state  <= SET_IDLE;
      word       <= '0;
      set_valid  <= 1'b0;
      set_number <= '0;
    end else begin
      if (beat_header) begin
        if (in_flight) begin
          set_state <= SET_SKIP;
        end else begin
          set_state  <= SET_LOAD;
          word       <= '0;
          set_valid  <= 1'b0;
          set_number <= ctl_data[7:0];
        end
      end else if (beat_word) begin
        word <= word + 6'd1;
        case (set_state)
          SET_LOAD: begin
            if (ctl_last) begin
              set_state <= SET_IDLE;
              set_valid <= word == 6'd63;
            end else if (word == 6'd63) begin
              set_state <= SET_SKIP;
            end
          end
          default: set_state <= ctl_last ? SET_IDLE : SET_SKIP;
        endcase
      end
    end
  end

  // The last word is written in the cycle before valid rises, which is the
  // earliest a read can see it.
  assign chm_en    = beat_word && set_state == SET_LOAD;
  assign chm_addr  = word;
  assign chm_wdata = ctl_data;

  // POSITION QUEUE
  // Entries are kept in arrival order from index 0. A position is bound to
  // the receive window open at the write side when it arrives, or else to the
  // next one (future). Its address is taken from rx_base on arrival, since
  // between windows rx_base already holds the next window's first address.
  // Drop, ready and overwritten flags are sticky once set. Staleness is still
  // judged after the bound window has ended, against the count of whichever
  // window is current, so a waiting head cannot block the queue for good.
  logic        entry_valid  [DEPTH];
  logic [15:0] entry_p      [DEPTH];
  logic [7:0]  entry_tag    [DEPTH];
  logic [7:0]  entry_set    [DEPTH];
  logic        entry_future [DEPTH];
  logic        entry_ended  [DEPTH];
  logic        entry_drop   [DEPTH];
  logic        entry_ready  [DEPTH];
  logic        entry_stale  [DEPTH];      // compares against n_written, one cycle old
  logic        entry_full   [DEPTH];
  logic [7:0]  entry_address [DEPTH];     // sample memory address of p
  logic        entry_overwritten [DEPTH];

  logic        stale_now    [DEPTH];
  logic        full_now     [DEPTH];

  logic        next_future  [DEPTH];
  logic        next_ended   [DEPTH];
  logic        next_drop    [DEPTH];
  logic        next_ready   [DEPTH];
  logic        next_overwritten [DEPTH];

  logic [3:0]  count;
  logic        pop, push, queue_full;
  logic [3:0]  slot;
  logic [7:0]  sma_follow;

  // A ready entry is marked overwritten by the write to the address just
  // before its own, which is the 256th write from sample p on.
  assign sma_follow = sma_addr + 8'd1;

  // The blanker raises rx_end two cycles after the last n_written change,
  // so the registered compares are up to date when it arrives.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [15:0] behind;
      logic        waiting, current;
      behind       = n_written - entry_p[i];
      stale_now[i] = !behind[15] && behind >= 16'd100;
      full_now[i]  = !behind[15] && behind >= 16'd64;
      waiting      = entry_valid[i] && !entry_future[i];
      current      = waiting && !entry_ended[i];
      next_future[i] = entry_future[i] && !rx_start;
      next_ended[i]  = entry_ended[i] || (rx_end && !entry_future[i]);
      next_drop[i]   = entry_drop[i] || (waiting && entry_stale[i]) || (current && rx_end && !entry_full[i]);
      next_ready[i]  = entry_ready[i] || (current && entry_full[i]);
      next_overwritten[i] = entry_overwritten[i] || (entry_ready[i] && sma_write && sma_follow == entry_address[i]);
    end
  end

  assign pop        = head_pop && entry_valid[0];
  assign queue_full = count == 4'(DEPTH) && !pop;
  assign push       = beat_position && !queue_full;
  assign slot       = count - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i]  <= 1'b0;
        entry_future[i] <= 1'b0;
        entry_ended[i]  <= 1'b0;
        entry_drop[i]   <= 1'b0;
        entry_ready[i]  <= 1'b0;
        entry_stale[i]  <= 1'b0;
        entry_full[i]   <= 1'b0;
        entry_overwritten[i] <= 1'b0;
      end
    end else begin
      count <= count + 4'(push) - 4'(pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && i < DEPTH - 1) begin
          entry_valid[i]  <= entry_valid[i+1];
          entry_future[i] <= next_future[i+1];
          entry_ended[i]  <= next_ended[i+1];
          entry_drop[i]   <= next_drop[i+1];
          entry_ready[i]  <= next_ready[i+1];
          entry_stale[i]  <= stale_now[i+1];
          entry_full[i]   <= full_now[i+1];
          entry_overwritten[i] <= next_overwritten[i+1];
        end else if (pop) begin
          entry_valid[i]  <= 1'b0;
        end else begin
          entry_future[i] <= next_future[i];
          entry_ended[i]  <= next_ended[i];
          entry_drop[i]   <= next_drop[i];
          entry_ready[i]  <= next_ready[i];
          entry_stale[i]  <= stale_now[i];
          entry_full[i]   <= full_now[i];
          entry_overwritten[i] <= next_overwritten[i];
        end
        if (push && slot == 4'(i)) begin
          entry_valid[i]  <= 1'b1;
          entry_future[i] <= !rx_open;
          entry_ended[i]  <= 1'b0;
          entry_drop[i]   <= 1'b0;
          entry_ready[i]  <= 1'b0;
          entry_stale[i]  <= 1'b0;
          entry_full[i]   <= 1'b0;
          entry_overwritten[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        entry_p[i]   <= entry_p[i+1];
        entry_tag[i] <= entry_tag[i+1];
        entry_set[i] <= entry_set[i+1];
        entry_address[i] <= entry_address[i+1];
      end
      if (push && slot == 4'(i)) begin
        entry_p[i]   <= ctl_data[15:0];
        entry_tag[i] <= ctl_data[23:16];
        entry_set[i] <= ctl_data[31:24];
        entry_address[i] <= rx_base + ctl_data[7:0];
      end
    end
  end

  assign head_valid       = entry_valid[0];
  assign head_p           = entry_p[0];
  assign head_tag         = entry_tag[0];
  assign head_address     = entry_address[0];
  assign head_overwritten = entry_overwritten[0];
  assign head_drop        = entry_valid[0] && entry_drop[0];
  assign head_ready       = entry_valid[0] && !entry_drop[0] && entry_ready[0]
                         && set_valid && !loading && entry_set[0] == set_number;

  // ERRORS
  logic ctl_error;

  assign ctl_error = beat_reserved || set_error || (beat_position && queue_full);

  assign busy = count != '0 || set_state != SET_IDLE || ctl_valid;

  // REGISTER BLOCK
  // Runs on the free clock. Events of this unit are taken only in cycles
  // where clk also takes an edge, so an event held by a stopped clock is
  // counted once. The events of other units come already cut to one cycle.
  localparam int COUNTERS = 6;

  logic [2:0]  ctrl;
  logic [15:0] detect;
  logic        lost_flag;
  logic [15:0] counter   [COUNTERS];
  logic        increment [COUNTERS];
  logic [31:0] read_value;
  logic        drop_event, discard_event, error_event;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event    <= 1'b0;
      discard_event <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      drop_event    <= clk_active && pop && head_drop;
      discard_event <= clk_active && beat_header && set_dropped;
      error_event   <= clk_active && ctl_error;
    end
  end

  assign increment[0] = drop_event;
  assign increment[1] = discard_event;
  assign increment[2] = blank_dropped;
  assign increment[3] = pulse_seen;
  assign increment[4] = symbol_done;
  assign increment[5] = error_event;

  wire write_access = cfg_req && cfg_write;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl      <= 3'h3;
      detect    <= 16'h1830;
      lost_flag <= 1'b0;
      for (int k = 0; k < COUNTERS; k++) counter[k] <= '0;
    end else begin
      if (write_access && cfg_addr == 6'h00) ctrl   <= cfg_wdata[2:0];
      if (write_access && cfg_addr == 6'h01) detect <= cfg_wdata[15:0];
      if (write_access && cfg_addr == 6'h02 && cfg_wdata[8]) lost_flag <= 1'b0;
      if (blank_lost) lost_flag <= 1'b1;
      for (int k = 0; k < COUNTERS; k++) begin
        if (write_access && cfg_addr == 6'(4 + k)) counter[k] <= 16'(increment[k]);
        else if (increment[k] && counter[k] != 16'hffff) counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      6'h00: read_value = {29'd0, ctrl};
      6'h01: read_value = {16'd0, detect};
      6'h02: read_value = {23'd0, lost_flag, 3'd0, loading, windows_in_flight, receiving || rx_open};
      6'h03: read_value = {23'd0, set_valid, set_number};
      6'h04: read_value = {16'd0, counter[0]};
      6'h05: read_value = {16'd0, counter[1]};
      6'h06: read_value = {16'd0, counter[2]};
      6'h07: read_value = {16'd0, counter[3]};
      6'h08: read_value = {16'd0, counter[4]};
      6'h09: read_value = {16'd0, counter[5]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= cfg_req;
      cfg_rdata <= (cfg_req && !cfg_write) ? read_value : '0;
    end
  end

  assign modulation = ctrl[1:0];
  assign bypass     = ctrl[2];
  assign thr_on     = detect[7:0];
  assign thr_off    = detect[15:8];

endmodule
