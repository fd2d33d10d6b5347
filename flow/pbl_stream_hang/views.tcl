source $::env(FLOW_COMMON)/stage.tcl
source $::env(STREAM_FLOW)/corners.tcl

# ONE CORNER
# Each view is written in a session of its own, on the extraction that
# sign-off reads for its corner (the typical one has no spread).
set corner $::env(VIEW_CORNER)
set ::env(TIMING_VIEW) 1
open_corner_stage 6_final [list $corner]
read_built_constraints
if {$corner eq "typ"} {
  read_spef $::env(BUILD_DIR)/6_final.spef
} else {
  read_spef $::env(BUILD_DIR)/6_final_$corner.spef
}

# TIMING VIEW
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner \
  $::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib
