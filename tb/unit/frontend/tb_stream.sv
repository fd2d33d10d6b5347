// Smoke test of the partition through its pins: windows in, packets out, clocks gated when idle.
`timescale 1ns/10ps
module tb_stream;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.571 clk = ~clk;

  int errors = 0;

  // PARTITION
  logic [23:0] smp_tdata = '0;
  logic        smp_tvalid = 1'b0, smp_tready;
  logic [1:0]  smp_tuser = '0;
  logic [63:0] ctl_tdata = '0;
  logic        ctl_tvalid = 1'b0, ctl_tready, ctl_tlast = 1'b0;
  logic [1:0]  ctl_tuser = '0;
  logic [63:0] spc_tdata;
  logic        spc_tvalid, spc_tready = 1'b0, spc_tlast;
  logic [31:0] blk_tdata;
  logic        blk_tvalid, blk_tready = 1'b0, blk_tlast;
  logic        cfg_req = 1'b0, cfg_write = 1'b0, cfg_ack;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0, cfg_rdata;
  logic [3:0]  scan_out;

  pbl_stream u_stream (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .smp_tuser  (smp_tuser),
    .ctl_tdata  (ctl_tdata),
    .ctl_tvalid (ctl_tvalid),
    .ctl_tready (ctl_tready),
    .ctl_tlast  (ctl_tlast),
    .ctl_tuser  (ctl_tuser),
    .spc_tdata  (spc_tdata),
    .spc_tvalid (spc_tvalid),
    .spc_tready (spc_tready),
    .spc_tlast  (spc_tlast),
    .blk_tdata  (blk_tdata),
    .blk_tvalid (blk_tvalid),
    .blk_tready (blk_tready),
    .blk_tlast  (blk_tlast),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // OUTPUT MONITORS
  logic [63:0] spectrum [$];
  int          blanked = 0, blanked_last = 0, blanked_last_at = -1;
  int          cycle = 0;
  int          first_spectrum_cycle = -1;
  bit          ready_random = 1'b1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (spc_tvalid && spc_tready) begin
        spectrum.push_back(spc_tdata);
        if (spc_tlast != (spc_tdata[62] || spc_tdata[53:48] == 6'd63)) fail("spectrum TLAST misplaced");
        if (first_spectrum_cycle < 0) first_spectrum_cycle = cycle;
      end
      if (blk_tvalid && blk_tready) begin
        blanked++;
        if (blk_tlast) begin
          blanked_last++;
          blanked_last_at = blanked;
        end
      end
    end
    spc_tready <= ready_random ? $urandom_range(3) != 0 : 1'b1;
    blk_tready <= ready_random ? $urandom_range(3) != 0 : 1'b1;
  end

  // A beat presented with valid must stay until it is taken.
  logic [63:0] spc_held;
  logic        spc_waiting = 1'b0;

  always @(posedge clk) begin
    if (spc_waiting && (!spc_tvalid || spc_tdata != spc_held)) fail("spectrum beat withdrawn or changed");
    spc_waiting <= spc_tvalid && !spc_tready;
    spc_held    <= spc_tdata;
    if (!rst_n && (smp_tready || ctl_tready || spc_tvalid || blk_tvalid || cfg_ack))
      fail("a ready, valid or ack is high in reset");
  end

  // STIMULUS
  task automatic cfg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    step();
    cfg_req = 1'b0;
    step();
    if (!cfg_ack) fail("no cfg_ack two cycles after the request");
    value = cfg_rdata;
    step();
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value);
    if (value !== want) fail($sformatf("%s: register 0x%0h reads 0x%0h, expected 0x%0h", what, addr, value, want));
  endtask

  task automatic send_control(input logic [1:0] kind, input logic [63:0] data, input bit last);
    ctl_tvalid = 1'b1;
    ctl_tuser  = kind;
    ctl_tdata  = data;
    ctl_tlast  = last;
    step();
    ctl_tvalid = 1'b0;
  endtask

  task automatic send_samples(input int count, input int amplitude);
    for (int n = 0; n < count; n++) begin
      smp_tvalid = 1'b1;
      smp_tuser  = {1'b0, n == 0};
      smp_tdata  = {12'($urandom_range(2 * amplitude) - amplitude), 12'($urandom_range(2 * amplitude) - amplitude)};
      step();
      smp_tvalid = 1'b0;
      repeat (6) step();
    end
    repeat (16) step();
    smp_tvalid = 1'b1;
    smp_tuser  = 2'b10;
    step();
    smp_tvalid = 1'b0;
  endtask

  initial begin
    int last_sample_cycle;
    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) step();
    if (!smp_tready || !ctl_tready) fail("tready low out of reset");

    // unit channel: H = G = 1
    send_control(2'd1, 64'd3, 1'b0);
    for (int k = 0; k < 64; k++) send_control(2'd2, {16'd0, 16'd4096, 16'd0, 16'd4096}, k == 63);
    repeat (4) step();
    expect_reg(6'h03, 32'h103, "channel set loaded");

    // three full windows and one that the window end cuts short
    send_control(2'd0, {32'd0, 8'd3, 8'd10, 16'd16}, 1'b1);
    send_control(2'd0, {32'd0, 8'd3, 8'd11, 16'd96}, 1'b1);
    send_control(2'd0, {32'd0, 8'd3, 8'd12, 16'd176}, 1'b1);
    send_control(2'd0, {32'd0, 8'd3, 8'd13, 16'd250}, 1'b1);
    send_samples(300, 400);
    last_sample_cycle = cycle;

    fork
      begin
        wait (spectrum.size() == 3 * 64 + 1);
        repeat (50) step();
      end
      begin
        repeat (20000) step();
        fail("spectrum packets did not all arrive");
      end
    join_any
    disable fork;

    // packet order and format
    if (spectrum.size() != 3 * 64 + 1) fail($sformatf("%0d spectrum beats, expected 193", spectrum.size()));
    for (int b = 0; b < spectrum.size(); b++) begin
      automatic logic [7:0] tag = spectrum[b][61:54];
      if (b < 192) begin
        if (tag != 8'(10 + b / 64) || spectrum[b][53:48] != 6'(b % 64) || spectrum[b][62])
          fail($sformatf("spectrum beat %0d: tag %0d bin %0d drop %0d", b, tag, spectrum[b][53:48], spectrum[b][62]));
      end else if (spectrum[b] != {2'b01, 8'd13, 54'd0}) begin
        fail($sformatf("drop packet is %h", spectrum[b]));
      end
    end
    if (blanked != 300 || blanked_last != 1 || blanked_last_at != 300)
      fail($sformatf("%0d blanked beats, %0d TLAST at %0d", blanked, blanked_last, blanked_last_at));
    expect_reg(6'h08, 32'd3, "SYMBOLS_DONE");
    expect_reg(6'h04, 32'd1, "WIN_DROPPED");
    expect_reg(6'h06, 32'd0, "BLANK_DROPPED");
    expect_reg(6'h02, 32'd0, "STATUS idle");

    // With nothing pending every gate closes.
    repeat (200) step();
    if (u_stream.datapath_enable || u_stream.recon_enable || u_stream.fft_enable)
      fail("a clock gate stays open while the partition is idle");

    $display("stream: %0d spectrum beats, %0d blanked beats", spectrum.size(), blanked);
    if (errors == 0) $display("PASS tb_stream");
    else $error("tb_stream: %0d errors", errors);
    $finish;
  end

endmodule
