source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
open_corner_stage 6_2_grt
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/6_3_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# TIMING ON EXTRACTED WIRES
extract_corners 6_3_route
lassign [corner_slack slow max] setup_slack -
lassign [corner_slack fast min] hold_slack -
puts [format "extracted: setup %.3f ns at slow, hold %.3f ns at fast" $setup_slack $hold_slack]

# REPAIR ON EXTRACTED WIRES
# Long nets between the bands lose more on extracted wires than the estimates
# foretold. A miss is repaired on the extracted parasitics, and only the nets
# whose pins changed or moved are routed again.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

if {$setup_slack < $::env(SETUP_SLACK_MARGIN) || $hold_slack < 0} {
  set before [net_pins]
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_hold
  detailed_placement
  check_placement
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "repair on extracted wires: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route \
    -output_drc $reports/6_3_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
}

# CHECKS
check_antennas -report_file $reports/6_3_antennas.txt
save_stage 6_3_route

# Extraction drops the router's patches, so it comes after the database is saved.
extract_corners 6_3_route
report_stage 6_3_route
