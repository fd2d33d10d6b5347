source $::env(FLOW_COMMON)/stage.tcl
source $::env(STREAM_FLOW)/corners.tcl
source $::env(STREAM_FLOW)/memory_clock.tcl
source $::env(STREAM_FLOW)/stage_reports.tcl
open_corner_stage 7_1_edit
read_built_constraints
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# CHANGED CELLS AND NETS
set new_cells {}
set in [open $::env(ECO_CELLS)]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set new_cells [lindex $line 1] 1
  }
}
close $in
set touched {}
set in [open $::env(ECO_NETS)]
while {[gets $in line] >= 0} {
  set net [$block findNet $line]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}
close $in
puts "eco: [dict size $new_cells] new cells, [llength $touched] touched nets"

# HELD CELLS AND NETS
# Repair may size and buffer only the new cells and the nets they touch.
# Start cells keep their masters, and clock nets keep the tree's buffers.
set touched_names {}
foreach net $touched {
  dict set touched_names [$net getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $touched_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ROUTING RESOURCES
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
report_stage 7_2_before_repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# PLACEMENT OF NEW CELLS
# Every start cell is locked, so only new cells and repair buffers move.
set unlocked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# INCREMENTAL DETAILED ROUTE
# Only nets without wires are routed, so the wires of every net whose pins
# changed or moved are taken out first.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    set fresh [expr {$wire eq "NULL"}]
    if {!$fresh && [dict exists $touched_names [$net getName]]} {
      odb::dbWire_destroy $wire
      set fresh 1
    }
    if {$fresh && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route"
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $reports/7_2_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $reports/7_2_antennas.txt

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
save_stage 7_2_route
