# SCAN OUTPUTS
# scan_out shows the last flop of each chain once the chains are stitched, and
# the specification gives it no budget. One core period bounds it in both modes,
# and hold is not checked.
set_max_delay 7.142 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
