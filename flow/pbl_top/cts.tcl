source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
read_corner_libraries
read_db $::env(BUILD_DIR)/5_place.odb
read_constraints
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

# CLOCK TRUNKS
if {[info exists ::env(CLOCK_TRUNKS)] && $::env(CLOCK_TRUNKS) ne ""} {
  source [file dirname [info script]]/trunks.tcl
}

# TREE
# Liberty limits fanout to 8 on IHP, clock pins included, so leaf clusters stay
# at 8. The skew bound keeps the builder from trading skew for slack. The
# partitions' clock pins are balanced by the insertion delay that their timing
# views give, so that their registers meet the top's.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $clock_nets { $net getName }] \
  -root_buf sg13g2_buf_16 -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)

# PORT BUDGETS
read_built_constraints
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. Setup repair
# swaps no pins and rebuilds no logic, so the netlist stays close to the
# synthesized one for the equivalence checker.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 6_1_cts

save_stage 6_1_cts
