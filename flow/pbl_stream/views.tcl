source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl

# ONE CORNER
# Each timing view is written in a session with its own corner alone. With
# several corners loaded the fast view would get the slow clock-to-output and
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set ::env(TIMING_VIEW) 1
open_corner_stage 6_final [list $corner]
read_built_constraints
read_spef $::env(BUILD_DIR)/6_final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner \
  $::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib
