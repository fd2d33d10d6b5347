{
  "top": "pbl_top",
  "files": [
    "build/src_15_160/rtl/pbl_sram_2p_256x32.sv",
    "build/src_15_160/rtl/pbl_sram_1p_64x64.sv",
    "build/src_15_160/rtl/pbl_clk_gate.sv",
    "build/src_15_160/rtl/pbl_sync.sv",
    "build/src_15_160/rtl/pbl_reg_fifo.sv",
    "build/src_15_160/rtl/pbl_skid_buffer.sv",
    "build/src_15_160/rtl/pbl_fft_twiddle.sv",
    "build/src_15_160/rtl/pbl_fft_rotator.sv",
    "build/src_15_160/rtl/pbl_fft_stage.sv",
    "build/src_15_160/rtl/pbl_fft.sv",
    "build/src_15_160/rtl/pbl_recon_slice.sv",
    "build/src_15_160/rtl/pbl_recon_refill.sv",
    "build/src_15_160/rtl/pbl_recon_equalize.sv",
    "build/src_15_160/rtl/pbl_recon_sched.sv",
    "build/src_15_160/rtl/pbl_recon_drain.sv",
    "build/src_15_160/rtl/pbl_recon.sv",
    "build/src_15_160/rtl/pbl_detect.sv",
    "build/src_15_160/rtl/pbl_blank.sv",
    "build/src_15_160/rtl/pbl_ctl.sv",
    "build/src_15_160/rtl/pbl_stream_slice.sv",
    "build/src_15_160/rtl/pbl_stream.sv",
    "build/src_15_160/rtl/pbl_clk_mux.sv",
    "build/src_15_160/rtl/pbl_clk_inv.sv",
    "build/src_15_160/rtl/pbl_rst_sync.sv",
    "build/src_15_160/rtl/pbl_async_fifo.sv",
    "build/src_15_160/rtl/pbl_lane_rx.sv",
    "build/src_15_160/rtl/pbl_revision_bit.sv",
    "build/src_15_160/rtl/pbl_regs.sv",
    "build/src_15_160/rtl/pbl_pipe_fifo.sv",
    "build/src_15_160/rtl/pbl_ctl_split.sv",
    "build/src_15_160/rtl/pbl_merge_stage.sv",
    "build/src_15_160/rtl/pbl_out_merge.sv",
    "build/src_15_160/rtl/pbl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "build/src_15_160/tb/pbl_model_pkg.sv",
      "build/src_15_160/tb/pbl_tb_pkg.sv",
      "build/src_15_160/tb/pbl_tb.sv"
    ],
    "inc": [
      "build/src_15_160/tb"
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
      "+test=registers,pulse +watchdog_us=5000",
      "+test=scan",
      "+test=hang,erased"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/src_15_160/tb/pbl_model_pkg.sv",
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
