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

# DESIGN RULES ON GLOBAL ROUTES
# Where the constraints limit data transitions, nets are repaired again on
# their global routes. Placement's estimate left reset nets that timing repair
# had spread over the core about a third over the limit once routed. The
# buffers took up to 0.05 ns of hold, which is repaired again here.
if {[info exists ::env(MAX_DATA_TRANSITION_NS)] && $::env(MAX_DATA_TRANSITION_NS) ne ""} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_2_congestion_repair.rpt
  check_placement
}

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_memory_clocks
report_stage 6_2_grt
check_constrained

save_stage 6_2_grt
