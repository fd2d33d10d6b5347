source $::env(FLOW_COMMON)/stage.tcl
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/reports.tcl

# The released top, timed on the partition's release 1.1 views and on the
# top's own extraction, which the partition ECO leaves unchanged.
open_corner_stage 6_final
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final_$corner.spef
}
report_stage 6_final_hang
