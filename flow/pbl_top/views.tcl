source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl

# ONE CORNER
# Each timing view is written in a session with its own corner alone, in the
# functional mode. With several corners loaded the fast view would get the
# slow clock-to-output and hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set name [string toupper $corner]
set ::env(TIMING_VIEW) 1
set ::env(SIGNOFF_MODE) func
define_corners $corner
read_liberty -corner $corner $::env(${name}_LIB)
foreach lib $::env(MACRO_${name}_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_built_constraints
read_spef -corner $corner $::env(BUILD_DIR)/6_final_$corner.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner \
  $::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(DESIGN).lef
}
