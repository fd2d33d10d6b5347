// Stands in for the partition in the top's unit test.
module pbl_stream (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [23:0] smp_tdata,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [1:0]  smp_tuser,
  input  logic [63:0] ctl_tdata,
  input  logic        ctl_tvalid,
  output logic        ctl_tready,
  input  logic        ctl_tlast,
  input  logic [1:0]  ctl_tuser,
  output logic [63:0] spc_tdata,
  output logic        spc_tvalid,
  input  logic        spc_tready,
  output logic        spc_tlast,
  output logic [31:0] blk_tdata,
  output logic        blk_tvalid,
  input  logic        blk_tready,
  output logic        blk_tlast,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // TRAFFIC SETTINGS
  int spc_valid_percent = 0;
  int blk_valid_percent = 0;
  bit tready_hold       = 1'b0;   // drops smp_tready at once, outside the clock

  logic [31:0] registers [64];
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        sample_ready;

  assign scan_out   = '0;
  assign smp_tready = sample_ready & ~tready_hold;

  // PIN REGISTERS AND TRAFFIC
  // The register bus is registered at the pins and answered exactly two
  // cycles after cfg_req. Outside the acknowledge cycle cfg_rdata carries a
  // marker value, which the top must never take as read data.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready  <= 1'b0;
      ctl_tready    <= 1'b0;
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      cfg_ack       <= 1'b0;
      cfg_rdata     <= '0;
      spc_tvalid    <= 1'b0;
      spc_tdata     <= '0;
      spc_tlast     <= 1'b0;
      blk_tvalid    <= 1'b0;
      blk_tdata     <= '0;
      blk_tlast     <= 1'b0;
      for (int index = 0; index < 64; index++) begin
        registers[index] <= 32'hA000_0000 | index;
      end
    end else begin
      sample_ready <= 1'b1;
      ctl_tready   <= 1'b1;

      request       <= cfg_req;
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
      cfg_ack       <= request;
      cfg_rdata     <= 32'hDEAD_BEEF;
      if (request) begin
        cfg_rdata <= request_write ? 32'h0 : registers[request_addr];
        if (request_write) begin
          registers[request_addr] <= request_wdata;
        end
      end

      if (!spc_tvalid || spc_tready) begin
        spc_tvalid <= $urandom_range(99) < spc_valid_percent;
        spc_tdata  <= {$urandom, $urandom};
        spc_tlast  <= $urandom_range(7) == 0;
      end
      if (!blk_tvalid || blk_tready) begin
        blk_tvalid <= $urandom_range(99) < blk_valid_percent;
        blk_tdata  <= $urandom;
        blk_tlast  <= $urandom_range(7) == 0;
      end
    end
  end

endmodule
