include = "signoff/pbl_top.limits.toml"
design = "designs/pbl_top_15_140.json"

# The bench model takes most of an hour to compile when several sign-off
# runs share the machine, past the time-out that the default patience gives.
patience = 6

[files]
synth = "build/pbl_top_15_140/1_synth.v"
def = "build/pbl_top_15_140/6_final.def"
gds = "build/pbl_top_15_140/6_final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pbl_top.sdc", "constraints/pbl_top_scan.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pbl_top.sdc", "constraints/pbl_top_scan.sdc"]
vars = { SIGNOFF_MODE = "shift" }


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"
[[macro]]
name = "pbl_stream"
lef = "build/pbl_stream_15_140/pbl_stream.lef"
gds = "build/pbl_stream_15_140/6_final.gds"
lib = { slow = "build/pbl_stream_15_140/pbl_stream_slow.lib", typical = "build/pbl_stream_15_140/pbl_stream_typ.lib", fast = "build/pbl_stream_15_140/pbl_stream_fast.lib" }

# SHIFT ROOTS
[[timing.clock]]
name = "scan_*_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# LANE CAPTURE
[[timing.offset]]
name = ["u_lane*_rx/frame_mark*", "u_lane*_rx/rise_data*", "u_lane*_rx/fall_frame*", "u_lane*_rx/fall_data*"]
reason = "each lane's eight capture flops hang on a short branch of their own at the root mux (one buffer and the falling-edge inverter), so that clock minus data stays inside the lane window at both corners; the rest of the lane domain is on its own tree. The rising-edge frame flop rise_frame carries the name of its alias frame_mark in the netlist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regs.u_request_sync.meta"]
reason = "four-phase register request, two flops into core_clk"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the four-phase protocol from before reg_req rises until reg_ack rises, and sampled only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*_rx.u_fifo.write_gray", "u_lane*_rx.u_fifo.read_gray"]
reason = "lane FIFO pointers in Gray code, two flops into the other side's clock"

[[crossing]]
scheme = "qualified"
from = ["u_lane*_rx.u_fifo.entries"]
reason = "a FIFO word is read only once the synchronized write pointer shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*_rx.align_gray", "u_lane*_rx.overflow_gray"]
reason = "lane event counters in Gray code, two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*_rx.core_request", "u_lane*_rx.lane_ack", "u_lane*_rx.lane_window_open"]
reason = "soft reset request and acknowledge and the receive window flag, each a level through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through a pbl_rst_sync in each domain"
