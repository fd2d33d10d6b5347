source $::env(FLOW_COMMON)/stage.tcl

# ONE MODE AND CORNER
# Each view comes from a session with its own mode and corner alone. With
# several corners loaded the fast view would get the slow clock-to-output.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name [string toupper $corner]
set ::env(SIGNOFF_MODE) $mode
define_corners $corner
read_liberty -corner $corner $::env(${name}_LIB)
foreach lib $::env(MACRO_${name}_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/6_final.odb

# The parasitics go in ahead of the constraints, because the port budgets
# take their reference pin from the clock arrivals of this corner.
read_spef -corner $corner $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# VIEW
# TIMING_VIEW leaves out the input driver, which a timing model would count
# into every input arc. The SDC keeps it, as sign-off reads it.
set file $::env(VIEW_FILE)
if {[info exists ::env(TIMING_VIEW)]} {
  write_timing_model -corner $corner -library_name [file rootname [file tail $file]] $file
} else {
  write_sdc -digits 6 $file
}
