include = "signoff/pbl_stream.limits.toml"
design = "designs/pbl_stream_hang.json"

[files]
synth = "build/pbl_stream_hang/1_synth.v"
def = "build/pbl_stream_hang/6_final.def"
gds = "build/pbl_stream_hang/6_final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pbl_stream.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pbl_stream.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PARTITION PORTS
# The top spends 40% of the period on each side of a partition pin.
[[timing.port]]
name = "*"
input_pct = [1.4, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_mode"]
reason = "the partition's registers are at most 24 bits wide, so the top byte of the 32-bit register bus is never read; scan_mode acts only at the top's clock roots, and the partition's clock gates take scan_en"

# RELEASE 1.0 LAYOUT
[frozen]
start = "build/pbl_stream/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # swept: the old next-state gates of u_detect.h_prev and step_h and of the
  # reliability bits of u_recon.u_equalize.spa_wdata[31:24]
  "u_detect._07644_", "u_detect._07646_", "u_recon.u_equalize._10260_",
  "u_recon.u_equalize._10261_", "u_recon.u_equalize._10281_", "u_recon.u_equalize._10282_",
  "u_recon.u_equalize._10283_", "u_recon.u_equalize._10284_", "u_recon.u_equalize._10285_",
  "u_recon.u_equalize._10287_", "u_recon.u_equalize._10288_", "u_recon.u_equalize._10290_",
  "u_recon.u_equalize._10291_", "u_recon.u_equalize._10293_", "u_recon.u_equalize._10295_",
  "u_recon.u_equalize._10296_", "u_recon.u_equalize._10298_", "u_recon.u_equalize._10299_",
  "u_recon.u_equalize._10300_", "u_recon.u_equalize._10301_", "u_recon.u_equalize._10304_",
  "u_recon.u_equalize._10306_", "u_recon.u_equalize._10308_", "u_recon.u_equalize._10310_",
  "u_recon.u_equalize._10312_",
  # new flops and the leaf buffers added for them
  "cfg_wdata_q[16]$_DFF_P_", "cfg_wdata_q[17]$_DFF_P_", "cfg_wdata_q[18]$_DFF_P_",
  "cfg_wdata_q[19]$_DFF_P_", "cfg_wdata_q[20]$_DFF_P_", "cfg_wdata_q[21]$_DFF_P_",
  "cfg_wdata_q[22]$_DFF_P_", "cfg_wdata_q[23]$_DFF_P_", "u_ctl.detect[16]$_DFFE_PN0P_",
  "u_ctl.detect[17]$_DFFE_PN0P_", "u_ctl.detect[18]$_DFFE_PN0P_", "u_ctl.detect[19]$_DFFE_PN0P_",
  "u_ctl.detect[20]$_DFFE_PN0P_", "u_ctl.detect[21]$_DFFE_PN0P_", "u_ctl.detect[22]$_DFFE_PN0P_",
  "u_ctl.detect[23]$_DFFE_PN0P_", "u_detect.since_pass[0]$_DFFE_PN0P_",
  "u_detect.since_pass[1]$_DFFE_PN0P_", "u_detect.since_pass[2]$_DFFE_PN0P_",
  "u_detect.since_pass[3]$_DFFE_PN0P_", "u_detect.since_pass[4]$_DFFE_PN0P_",
  "u_detect.since_pass[5]$_DFFE_PN0P_", "u_detect.since_pass[6]$_DFFE_PN0P_",
  "u_detect.since_pass[7]$_DFFE_PN0P_", "u_recon.u_refill.slot_erased[0]$_DFFE_PN0P_",
  "u_recon.u_refill.slot_erased[1]$_DFFE_PN0P_", "u_recon.u_refill.slot_erased[2]$_DFFE_PN0P_",
  "u_recon.u_refill.slot_erased[3]$_DFFE_PN0P_",
  "eco_clkbuf_leaf", "eco_clkbuf_leaf_1", "eco_clkbuf_leaf_2"
]
reason = "release 1.1 is an ECO on this layout. The swept cells are the next-state gates that the copied cones of the changed registers replace, left without loads. The 28 new flops hang on leaves of their own clocks, and three leaf buffers were added on the parents of the nearest full leaves, where no leaf of that clock had room"

# ECO GOALS
# No start cell moves, and the ECO adds at most 1% of the 36,042 cells that
# release 1.0 placed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 360
