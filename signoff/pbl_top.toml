include = "signoff/pbl_top.limits.toml"
design = "design.json"

[files]
synth = "build/pbl_top/1_synth.v"
def = "build/pbl_top/6_final.def"
gds = "build/pbl_top/6_final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pbl_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pbl_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }


# SHIFT CLOCKS
# In shift each clock root carries its own clock generated from scan_clk,
# with scan_clk's period and uncertainty.
[[timing.clock]]
name = "scan_*_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"
[[macro]]
name = "pbl_stream"
lef = "build/pbl_stream/pbl_stream.lef"
gds = "build/pbl_stream/6_final.gds"
lib = { slow = "build/pbl_stream/pbl_stream_slow.lib", typical = "build/pbl_stream/pbl_stream_typ.lib", fast = "build/pbl_stream/pbl_stream_fast.lib" }
