source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/memory_clock.tcl
source [file dirname [info script]]/stage_reports.tcl
open_corner_stage 5_place

# SRAM CLOCK PINS
# The macros come off their clock nets while the tree is built, so that the
# tree balances the registers alone, and are tapped early afterwards.
set memory_pins [detach_memory_clocks]

# CLOCK TREE
# IHP's fanout limit of 8 binds the leaves. Without a skew bound the tree
# builder spends skew on data paths, which the top's flat budget cannot take.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW)

# EARLY SRAM TAPS
estimate_parasitics -placement
attach_memory_clocks $memory_pins $::env(MEMORY_CLOCK_LEAD)

# PORT BUDGETS
read_built_constraints
estimate_parasitics -placement
report_memory_clocks

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement
report_memory_clocks
report_stage 6_1_cts
check_constrained

save_stage 6_1_cts
