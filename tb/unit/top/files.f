// Run from the repository root:
// mkdir -p build/top_unit && verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tb_top -Mdir build/top_unit -f tb/unit/top/files.f && build/top_unit/Vtb_top
// From a random start state: build/top_unit/Vtb_top +verilator+rand+reset+2 +verilator+seed+6
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/pbl_clk_gate.sv
rtl/pbl_clk_mux.sv
rtl/pbl_clk_inv.sv
rtl/pbl_sync.sv
rtl/pbl_rst_sync.sv
rtl/pbl_skid_buffer.sv
rtl/pbl_pipe_fifo.sv
rtl/pbl_async_fifo.sv
rtl/pbl_lane_rx.sv
rtl/pbl_regs.sv
rtl/pbl_ctl_split.sv
rtl/pbl_merge_stage.sv
rtl/pbl_out_merge.sv
rtl/pbl_stream_slice.sv
rtl/pbl_top.sv
tb/unit/top/pbl_stream_standin.sv
tb/unit/top/tb_top.sv
