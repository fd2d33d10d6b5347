# One clock that a minimum-size buffer drives over 2.5 mm of Metal2 and Metal3
# to eight flops, held to the clock-path limit that the constraints take from
# MAX_CLOCK_TRANSITION_NS.

create_clock -name clk -period 10.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_input_delay -clock clk 1.0 [get_ports d]
set_output_delay -clock clk 1.0 [get_ports q]
set_max_transition -clock_path $::env(MAX_CLOCK_TRANSITION_NS) [all_clocks]
