source $::env(FLOW_COMMON)/stage.tcl

# ONE MODE
# The constraints are read as sign-off reads them, in one mode, on the final
# layout with its clock trees built, and written back out in full.
set ::env(SIGNOFF_MODE) $::env(SUM_MODE)
read_libraries
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(SUM_FILE)
puts "constraints of $::env(BUILD_DIR) in $::env(SUM_MODE) written to $::env(SUM_FILE)"
