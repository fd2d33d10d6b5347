# CLOCK
# The period is far below the partition's own 7.142 ns, so setup must fail.
create_clock -name core_clk -period 4.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.12 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# RESET
set_false_path -from [get_ports rst_n]
