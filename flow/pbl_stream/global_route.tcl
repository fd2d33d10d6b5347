source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/memory_clock.tcl
source [file dirname [info script]]/stage_reports.tcl
open_corner_stage 6_1_cts
read_built_constraints
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ROUTING RESOURCES
# Crowding Metal2 slows detailed routing most on this kit, so the lower
# layers keep more of their capacity back than the upper ones.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/6_2_congestion.rpt -verbose

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/6_2_antennas.txt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_memory_clocks
report_stage 6_2_grt
check_constrained

save_stage 6_2_grt
