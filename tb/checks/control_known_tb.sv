// Checks that no control output of the top is unknown once reset has ended.
module control_known_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime SCAN_PERIOD = 40ns;
  localparam realtime RESET_LENGTH = 100ns;
  localparam realtime RUN_LENGTH = 3us;
  localparam realtime LANE_PERIOD [4] = '{12.45ns, 12.48ns, 12.5ns, 12.53ns};

  // CLOCKS
  logic       core_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
  for (genvar k = 0; k < 4; k++) begin : gen_lane_clock
    initial begin
      #(k * 3.1ns);
      forever #(LANE_PERIOD[k] / 2) lane_clk[k] = !lane_clk[k];
    end
  end

  // STIMULUS
  // Payloads are unknown whenever their valid or request is low, so a control
  // output that depends on them while idle shows up here.
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'bx;
  logic [1:0]  s_axis_tdest = 'x;
  logic [1:0]  s_axis_tuser = 'x;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;

  wire         s_axis_tready;
  wire  [63:0] m_axis_spec_tdata;
  wire         m_axis_spec_tvalid;
  wire         m_axis_spec_tlast;
  wire  [1:0]  m_axis_spec_tid;
  wire  [31:0] m_axis_blank_tdata;
  wire         m_axis_blank_tvalid;
  wire         m_axis_blank_tlast;
  wire  [1:0]  m_axis_blank_tid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [21:0] scan_out;

  // DESIGN
  pbl_top dut (
    .lane0_clk           (lane_clk[0]),
    .lane0_frame         (1'b0),
    .lane0_data          (3'd0),
    .lane1_clk           (lane_clk[1]),
    .lane1_frame         (1'b0),
    .lane1_data          (3'd0),
    .lane2_clk           (lane_clk[2]),
    .lane2_frame         (1'b0),
    .lane2_data          (3'd0),
    .lane3_clk           (lane_clk[3]),
    .lane3_frame         (1'b0),
    .lane3_data          (3'd0),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tuser        (s_axis_tuser),
    .m_axis_spec_tdata   (m_axis_spec_tdata),
    .m_axis_spec_tvalid  (m_axis_spec_tvalid),
    .m_axis_spec_tready  (1'b1),
    .m_axis_spec_tlast   (m_axis_spec_tlast),
    .m_axis_spec_tid     (m_axis_spec_tid),
    .m_axis_blank_tdata  (m_axis_blank_tdata),
    .m_axis_blank_tvalid (m_axis_blank_tvalid),
    .m_axis_blank_tready (1'b1),
    .m_axis_blank_tlast  (m_axis_blank_tlast),
    .m_axis_blank_tid    (m_axis_blank_tid),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_clk            (scan_clk),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (22'd0),
    .scan_out            (scan_out)
  );

  // MONITOR
  wire [27:0] controls = {s_axis_tready, m_axis_spec_tvalid, m_axis_spec_tlast, m_axis_blank_tvalid,
                          m_axis_blank_tlast, reg_ack, scan_out};
  string control_names [6] = '{"s_axis_tready", "m_axis_spec_tvalid", "m_axis_spec_tlast",
                               "m_axis_blank_tvalid", "m_axis_blank_tlast", "reg_ack"};
  bit checking = 1'b0;
  int unknowns = 0;

  always @(controls or checking) begin
    if (checking && $isunknown(controls)) begin
      unknowns++;
      for (int k = 0; k < 6; k++) begin
        if ($isunknown(controls[27 - k])) $display("%0.3f ns: %s is %b", $realtime, control_names[k], controls[27 - k]);
      end
      if ($isunknown(scan_out)) $display("%0.3f ns: scan_out is %b", $realtime, scan_out);
    end
  end

  // REGISTER ACCESS
  task automatic register_read(input logic [7:0] address);
    reg_addr = address;
    reg_write = 1'b0;
    #(CORE_PERIOD) reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #(CORE_PERIOD) reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    reg_addr = 'x;
    reg_write = 1'bx;
  endtask

  // SEQUENCE
  initial begin
    #(RESET_LENGTH) rst_n = 1'b1;
    checking = 1'b1;
    #(20 * CORE_PERIOD);
    register_read(8'h00);
    register_read(8'h80);
    #(RUN_LENGTH);
    if (unknowns != 0) $error("KNOWN FAIL: a control output was unknown at %0d changes after reset", unknowns);
    else $display("KNOWN PASS: every control output was 0 or 1 for %0.1f ns after reset", $realtime - RESET_LENGTH);
    $finish;
  end

  initial begin
    #(RESET_LENGTH + RUN_LENGTH + 10us);
    $fatal(1, "KNOWN FAIL: watchdog, a register access did not finish");
  end

endmodule
