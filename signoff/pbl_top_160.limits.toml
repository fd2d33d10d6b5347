kind = "block"
kit = "ihp-sg13g2"
cells = 20000                  # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # the top's share of 3%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25

# CLOCKS
# Speed grade 160 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.188] # 3% of the period, rounded up

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# STREAM PORTS
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# LANES
[[timing.port]]
name = ["lane*_frame", "lane*_data*"]
modes = ["func"]
input_ns = [1.6, 4.65]         # valid 1.6 ns either side of each edge at 80 MHz
against = "pin"
both_edges = true

# EVERY PORT
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
# A symbol is 80 samples at 20 Msample/s, 4.0 us: 640 cycles at 160 MHz.
[[goal]]
figure = "bench_symbol_cycles"
max = 640

[[goal]]
figure = "bench_latency_cycles"
max = 1200

# OUTLINE
# Frozen with the RTL: 2,605.44 x 3,908.52 um (1.5:1), from the partition outline at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10184000
