include = "signoff/pbl_stream_160.limits.toml"
design = "designs/pbl_stream_14.json"

[files]
synth = "build/pbl_stream_14/1_reference.v"
def = "build/pbl_stream_14/6_final.def"
gds = "build/pbl_stream_14/6_final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pbl_stream.sdc"]
vars = { SIGNOFF_MODE = "func", CORE_PERIOD_NS = "6.25", MAX_DATA_TRANSITION_NS = "1.0", MAX_CLOCK_TRANSITION_NS = "0.5" }

[[mode]]
name = "shift"
sdc = ["constraints/pbl_stream.sdc"]
vars = { SIGNOFF_MODE = "shift", CORE_PERIOD_NS = "6.25", MAX_DATA_TRANSITION_NS = "1.0", MAX_CLOCK_TRANSITION_NS = "0.5" }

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

# CHANGE ON METAL ALONE
# Release 1.4 is made on release 1.3's final database. Every cell keeps its
# master and place, and only the change's own nets are routed anew: one spare
# flop and six spare gates of the group nearest the register block are
# reconnected, with the reset, address decode, write strobe, write data, pulse
# event and read-back nets they join, the group's three tie nets and six new
# nets. The run record derives the count of 16 nets.
[frozen]
start = "build/pbl_stream_13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
