kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000

[limits]
ir_drop_pct = 2.0              # the partition's share of 3%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# Speed grade 160 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.188] # 3% of the period, rounded up

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# OUTLINE
# Frozen with the RTL: 1,197.60 x 1,436.40 um (1.2:1), core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1720300
