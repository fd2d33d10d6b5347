source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/memory_clock.tcl
source [file dirname [info script]]/stage_reports.tcl
open_corner_stage 6_2_grt
read_built_constraints
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# DETAILED ROUTE
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $reports/6_3_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# CHECKS
check_antennas -report_file $reports/6_3_antennas.txt
save_stage 6_3_route

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so it comes after the database is saved.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_3_route.spef
read_spef $::env(BUILD_DIR)/6_3_route.spef

# DESIGN RULES ON EXTRACTED WIRES
# Where the constraints limit data transitions, a net that the router took
# round a memory can carry over twice its global route's load, so the routed
# database gets one round of design repair on its extracted wires.
if {[info exists ::env(MAX_DATA_TRANSITION_NS)] && $::env(MAX_DATA_TRANSITION_NS) ne ""} {
  source [file dirname [info script]]/route_repair.tcl
  if {[repair_routed_design $::env(ROUTE_SLEW_MARGIN) $bottom_layer $top_layer]} {
    save_stage 6_3_route
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(BUILD_DIR)/6_3_route.spef
    read_spef $::env(BUILD_DIR)/6_3_route.spef
  }
}
report_memory_clocks
report_stage 6_3_route
