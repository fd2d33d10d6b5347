# SCAN OUTPUTS
# scan_out shows the last flop of each chain once the chains are stitched, and
# the specification gives it no budget. One core period bounds it in both modes,
# and hold is not checked.
set scan_out_bound 7.142
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
  set scan_out_bound $::env(CORE_PERIOD_NS)
}
set_max_delay $scan_out_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
