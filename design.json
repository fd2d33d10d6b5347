{
  "top": "pbl_top",
  "files": [
    "rtl/pbl_sram_2p_256x32.sv",
    "rtl/pbl_sram_1p_64x64.sv",
    "rtl/pbl_clk_gate.sv",
    "rtl/pbl_sync.sv",
    "rtl/pbl_reg_fifo.sv",
    "rtl/pbl_skid_buffer.sv",
    "rtl/pbl_fft_twiddle.sv",
    "rtl/pbl_fft_rotator.sv",
    "rtl/pbl_fft_stage.sv",
    "rtl/pbl_fft.sv",
    "rtl/pbl_recon_slice.sv",
    "rtl/pbl_recon_refill.sv",
    "rtl/pbl_recon_equalize.sv",
    "rtl/pbl_recon_sched.sv",
    "rtl/pbl_recon_drain.sv",
    "rtl/pbl_recon.sv",
    "rtl/pbl_detect.sv",
    "rtl/pbl_blank.sv",
    "rtl/pbl_ctl.sv",
    "rtl/pbl_stream_slice.sv",
    "rtl/pbl_stream.sv",
    "rtl/pbl_clk_mux.sv",
    "rtl/pbl_clk_inv.sv",
    "rtl/pbl_rst_sync.sv",
    "rtl/pbl_async_fifo.sv",
    "rtl/pbl_lane_rx.sv",
    "rtl/pbl_regs.sv",
    "rtl/pbl_pipe_fifo.sv",
    "rtl/pbl_ctl_split.sv",
    "rtl/pbl_merge_stage.sv",
    "rtl/pbl_out_merge.sv",
    "rtl/pbl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "lane0_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane1_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane2_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "lane3_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pbl_tb",
    "files": [
      "tb/pbl_model_pkg.sv",
      "tb/pbl_tb_pkg.sv",
      "tb/pbl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=jitter",
      "+test=backpressure",
      "+test=channel",
      "+test=drops",
      "+test=lane_reset",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/pbl_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "pbl_stream"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pbl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
