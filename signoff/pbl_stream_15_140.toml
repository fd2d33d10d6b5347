include = "signoff/pbl_stream.limits.toml"
design = "designs/pbl_stream_15_140.json"

# The bench model takes most of an hour to compile when several sign-off
# runs share the machine, past the time-out that the default patience gives.
patience = 6

[files]
synth = "build/pbl_stream_15_140/1_synth.v"
def = "build/pbl_stream_15_140/6_final.def"
gds = "build/pbl_stream_15_140/6_final.gds"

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
