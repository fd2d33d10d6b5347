// Checks the memory, clock and reset wrappers against their port timing.
`timescale 1ns/10ps
module tb_wrappers;

  logic clk = 1'b0;
  always #3.571 clk = ~clk;

  int errors = 0;

  // TWO-PORT MEMORY
  logic        a_en = 0, a_we = 0, b_en = 0, b_we = 0;
  logic [7:0]  a_addr = 0, b_addr = 0;
  logic [31:0] a_wdata = 0, b_wdata = 0, a_rdata, b_rdata;

  pbl_sram_2p_256x32 u_sram_2p (
    .clk, .a_en, .a_we, .a_addr, .a_wdata, .a_rdata,
    .b_en, .b_we, .b_addr, .b_wdata, .b_rdata
  );

  // SINGLE-PORT MEMORY
  logic        en = 0, we = 0;
  logic [5:0]  addr = 0;
  logic [63:0] wdata = 0, rdata;

  pbl_sram_1p_64x64 u_sram_1p (.clk, .en, .we, .addr, .wdata, .rdata);

  // CLOCK CELLS
  logic enable = 0, test_enable = 0, gclk;
  logic select = 0, clk_slow = 0, mux_clk;
  always #20 clk_slow = ~clk_slow;

  pbl_clk_gate u_gate (.clk, .enable, .test_enable, .gclk);
  pbl_clk_mux  u_mux  (.clk0(clk), .clk1(clk_slow), .select, .clk(mux_clk));

  // SYNCHRONIZERS
  logic       rst_n = 0, scan_mode = 0, rst_n_out;
  logic [2:0] sync_d = 0, sync_q;

  pbl_sync #(.WIDTH(3)) u_sync (.clk, .rst_n, .d(sync_d), .q(sync_q));
  pbl_rst_sync u_rst_sync (.clk, .rst_n, .scan_mode, .rst_n_out);

  `define CHECK(what, got, want) \
    if ((got) !== (want)) begin \
      $display("FAIL %s: got %h want %h", what, got, want); \
      errors++; \
    end

  // Requests change on the falling edge so that every rising edge samples stable inputs.
  task automatic tick;
    @(posedge clk);
    @(negedge clk);
  endtask

  int gated_edges = 0;
  always @(posedge gclk) gated_edges++;

  initial begin
    @(negedge clk);

    // reset synchronizer and level synchronizer
    `CHECK("rst_sync in reset", rst_n_out, 0);
    tick();
    rst_n = 1;
    sync_d = 3'b101;
    tick();
    `CHECK("rst_sync first edge", rst_n_out, 0);
    `CHECK("sync first edge", sync_q, 0);
    tick();
    `CHECK("rst_sync released", rst_n_out, 1);
    `CHECK("sync second edge", sync_q, 3'b101);
    rst_n = 0;
    #0.1;
    `CHECK("rst_sync async assert", rst_n_out, 0);
    scan_mode = 1;
    rst_n = 1;
    #0.1;
    `CHECK("rst_sync scan bypass", rst_n_out, 1);
    scan_mode = 0;
    tick();
    tick();

    // write on port A in cycle c, read on port B in c+1, data in c+4
    a_en = 1; a_we = 1; a_addr = 8'h17; a_wdata = 32'hcafe_0017;
    tick();
    a_en = 0; a_we = 0;
    b_en = 1; b_we = 0; b_addr = 8'h17;
    tick();
    b_en = 0;
    tick();
    `CHECK("2p read not yet", b_rdata === 32'hcafe_0017, 1'b0);
    tick();
    `CHECK("2p read port B", b_rdata, 32'hcafe_0017);
    tick();
    tick();
    `CHECK("2p read data held", b_rdata, 32'hcafe_0017);

    // write on port B, read on port A, back to back
    b_en = 1; b_we = 1; b_addr = 8'h80; b_wdata = 32'h1234_5678;
    tick();
    b_addr = 8'h81; b_wdata = 32'h8765_4321;
    a_en = 1; a_we = 0; a_addr = 8'h80;
    tick();
    b_en = 0;
    a_addr = 8'h81;
    tick();
    a_en = 0;
    tick();
    `CHECK("2p read port A first", a_rdata, 32'h1234_5678);
    tick();
    `CHECK("2p read port A second", a_rdata, 32'h8765_4321);

    // single-port write then read
    en = 1; we = 1; addr = 6'd63; wdata = 64'h0123_4567_89ab_cdef;
    tick();
    we = 0;
    tick();
    en = 0;
    tick();
    tick();
    `CHECK("1p read", rdata, 64'h0123_4567_89ab_cdef);

    // clock gate: closed, open, test enable
    gated_edges = 0;
    repeat (4) tick();
    `CHECK("gate closed", gated_edges, 0);
    enable = 1;
    repeat (4) tick();
    enable = 0;
    `CHECK("gate open", gated_edges, 4);
    gated_edges = 0;
    test_enable = 1;
    repeat (3) tick();
    test_enable = 0;
    `CHECK("gate test enable", gated_edges, 3);

    // clock mux
    select = 1;
    #1;
    `CHECK("mux selects clk1", mux_clk, clk_slow);
    select = 0;
    #1;
    `CHECK("mux selects clk0", mux_clk, clk);

    if (errors == 0) $display("PASS tb_wrappers");
    else $error("tb_wrappers: %0d errors", errors);
    $finish;
  end

endmodule
