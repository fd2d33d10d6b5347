# Written for a netlist whose sample input was since renamed, so one port of
# the input delay matches nothing. The timer warns and reads on.
current_design sdc_readback_bad
create_clock -name core_clk -period 7.142000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 3.200000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {data_in sample_in}]
set_output_delay 3.600000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {data_out}]
set_load -pin_load 0.020000 [get_ports {data_out}]
