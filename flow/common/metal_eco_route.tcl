source $::env(FLOW_COMMON)/stage.tcl
read_libraries
read_db $::env(BUILD_DIR)/7_1_edit.odb
set block [ord::get_db_block]

# HELD WIRES
# Only the nets that the edit changed are routed. Every other net and every
# cell is dont_touch, so that the router keeps their wires where they are.
set changed [dict create]
set in [open $::env(BUILD_DIR)/eco/changed_nets.txt]
while {[gets $in line] >= 0} {
  dict set changed $line 1
}
close $in
set held {}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set touch_free {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touch_free $inst
  }
}

# ROUTE
# Antennas are cured by metal bridges alone, since a diode is a cell, and
# routing without timing adds no repeater.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
detailed_route -no_timing -bridge_antennas \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/7_2_route_drc.rpt -verbose 1

set faults [check_wiring -verbose]
if {$faults > 0} {
  error "eco: $faults wiring faults"
}

foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $touch_free {
  $inst setDoNotTouch 0
}
save_stage 7_2_route
