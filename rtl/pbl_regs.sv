// Register port, global registers and the partition register bus.
module pbl_regs #(
  parameter int EVENT_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  output logic [3:0]                  lane_reset_request,   // one-cycle pulses
  input  logic [3:0]                  lane_reset_busy,
  input  logic [3:0]                  lane_window_open,
  input  logic [3:0][EVENT_WIDTH-1:0] lane_overflow_events,
  input  logic [3:0][EVENT_WIDTH-1:0] lane_align_error_events,

  output logic [3:0]                  cfg_req,
  output logic                        cfg_write,
  output logic [5:0]                  cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [3:0]                  cfg_ack,
  input  logic [3:0][31:0]            cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5042_4C31;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_LANE_RESET  = 8'h01;
  localparam logic [7:0] ADDR_LANE_STATUS = 8'h02;

  // ACCESS STEPS
  logic decode;        // access captured, being decoded
  logic stream_wait;   // waiting for the partition's cfg_ack
  logic answer;        // reg_rdata loaded, reg_ack next
  logic idle;

  assign idle = ~decode & ~stream_wait & ~answer & ~reg_ack;

  // REQUEST SYNCHRONIZER
  logic request;

  pbl_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  // ACCESS CAPTURE
  // Address, direction and data are held by the host while reg_req is high,
  // so they are taken once the synchronized request is seen. The captured
  // direction and data drive the partition register bus directly.
  logic [7:0] access_addr;
  logic       stream_access;
  logic [1:0] stream;
  logic       global_write;

  assign stream_access = access_addr[7];
  assign stream        = access_addr[6:5];
  assign cfg_addr      = {1'b0, access_addr[4:0]};
  assign global_write  = decode & ~stream_access & cfg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr <= '0;
      cfg_write   <= 1'b0;
      cfg_wdata   <= '0;
    end else if (idle && request) begin
      access_addr <= reg_addr;
      cfg_write   <= reg_write;
      cfg_wdata   <= reg_wdata;
    end
  end

  // LANE COUNTERS
  logic [3:0][15:0] overflow_count;
  logic [3:0][15:0] align_error_count;

  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [EVENT_WIDTH-1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_counter
    logic overflow_clear;
    logic align_error_clear;

    assign overflow_clear    = global_write & (access_addr == 8'(4 + lane));
    assign align_error_clear = global_write & (access_addr == 8'(8 + lane));

    // A clear keeps the events of its own cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_count[lane] <= '0;
      end else if (overflow_clear) begin
        overflow_count[lane] <= 16'(lane_overflow_events[lane]);
      end else begin
        overflow_count[lane] <= saturating_add(overflow_count[lane], lane_overflow_events[lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        align_error_count[lane] <= '0;
      end else if (align_error_clear) begin
        align_error_count[lane] <= 16'(lane_align_error_events[lane]);
      end else begin
        align_error_count[lane] <= saturating_add(align_error_count[lane], lane_align_error_events[lane]);
      end
    end
  end

  // GLOBAL READ
  logic [31:0] global_rdata;

  always_comb begin
    global_rdata = '0;
    if (!cfg_write) begin
      case (access_addr)
        ADDR_ID:          global_rdata = ID_VALUE;
        ADDR_LANE_RESET:  global_rdata = {28'd0, lane_reset_busy};
        ADDR_LANE_STATUS: global_rdata = {24'd0, lane_reset_busy, lane_window_open};
        8'h04, 8'h05, 8'h06, 8'h07: global_rdata = {16'd0, overflow_count[access_addr[1:0]]};
        8'h08, 8'h09, 8'h0A, 8'h0B: global_rdata = {16'd0, align_error_count[access_addr[1:0]]};
        default:          global_rdata = '0;
      endcase
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode             <= 1'b0;
      stream_wait        <= 1'b0;
      answer             <= 1'b0;
      reg_ack            <= 1'b0;
      reg_rdata          <= '0;
      cfg_req            <= '0;
      lane_reset_request <= '0;
    end else begin
      decode             <= idle & request;
      cfg_req            <= '0;
      lane_reset_request <= '0;
      answer             <= 1'b0;

      if (decode && stream_access) begin
        cfg_req[stream] <= 1'b1;
        stream_wait     <= 1'b1;
      end else if (decode) begin
        reg_rdata <= global_rdata;
        answer    <= 1'b1;
        if (cfg_write && access_addr == ADDR_LANE_RESET) begin
          lane_reset_request <= cfg_wdata[3:0];
        end
      end

      if (stream_wait && cfg_ack[stream]) begin
        reg_rdata   <= cfg_rdata[stream];
        stream_wait <= 1'b0;
        answer      <= 1'b1;
      end

      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
