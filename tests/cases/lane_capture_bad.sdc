# One lane whose data[1] pin passes eight buffers more than the other pins, so
# that its two capture flops fall outside the lane's clock minus data spread.

create_clock -name lane0_clk -period 12.5 [get_ports lane0_clk]
set_clock_uncertainty -setup 0.375 [get_clocks lane0_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane0_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set pins [get_ports {lane0_frame lane0_data[*]}]
set_input_delay -clock lane0_clk -max 4.65 $pins
set_input_delay -clock lane0_clk -min 1.6 $pins
set_input_delay -clock lane0_clk -clock_fall -max 4.65 -add_delay $pins
set_input_delay -clock lane0_clk -clock_fall -min 1.6 -add_delay $pins
