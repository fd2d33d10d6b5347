source $::env(FLOW_COMMON)/stage.tcl
open_stage 5_place
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]

# CLOCK NETS
# Trees start below the roots that the floorplan built: core_clk at its mux, each
# lane at its root buffer beside the capture branch, and each lane's gated
# assembly clock. The capture branches are not listed, so they keep their one
# buffer.
proc output_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  [$inst findITerm $pin] getNet
}

set clock_nets [list [output_net u_core_clk_mux.u_cell X]]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^lane[0-3]_clock_root} $name]} {
    lappend clock_nets [output_net [$inst getName] X]
  } elseif {[string match *_clk_gate.u_cell $name]} {
    lappend clock_nets [output_net [$inst getName] GCLK]
  }
}
if {[llength $clock_nets] != 9} {
  error "expected 9 clock nets (core, four lane roots, four assembly gates), found [llength $clock_nets]"
}
puts "clock nets: [join [lmap net $clock_nets { $net getName }] {, }]"

# FENCES
# Placement is done, and the fences are taken off so that clock buffers may
# stand beside their sinks. An exclusive fence keeps out every cell that is not
# its member, clock buffers included, which left whole fences on a few far
# leaves and added about 3 ns of insertion.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# TREE
# Liberty limits fanout to 8 on IHP, clock pins included, so leaf clusters stay
# at 8. The skew bound keeps the builder from trading skew for slack, and the
# partitions' clock pins are balanced with the insertion delay that their timing
# model gives.
clock_tree_synthesis -clk_nets [lmap net $clock_nets { $net getName }] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.15

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

save_stage 6_cts

# REPORTS
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
tee -file $reports/cts_clocks.rpt {report_clock_latency -include_internal_latency -digits 3}
tee -file $reports/cts_clocks.rpt -append {report_clock_skew -include_internal_latency -digits 3}
tee -file $reports/cts_timing.rpt {report_worst_slack -max -digits 3}
tee -file $reports/cts_timing.rpt -append {report_tns -max -digits 3}
tee -file $reports/cts_timing.rpt -append {report_worst_slack -min -digits 3}
tee -file $reports/cts_timing.rpt -append {report_tns -min -digits 3}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/cts_hold_paths.rpt
