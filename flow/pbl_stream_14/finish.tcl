source $::env(FLOW_COMMON)/stage.tcl
source $::env(STREAM_FLOW)/corners.tcl
source $::env(STREAM_FLOW)/memory_clock.tcl
source $::env(STREAM_FLOW)/stage_reports.tcl
open_corner_stage 7_2_route
read_built_constraints
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# CHECKS
# The fill cells of release 1.3 stay, since no cell moved.
check_placement
drt::check_drc -output_file $reports/6_final_drc.rpt
set markers 0
set in [open $reports/6_final_drc.rpt]
while {[gets $in line] >= 0} {
  if {[string match {violation type:*} $line]} {
    incr markers
  }
}
close $in
puts "routing check: $markers violations"
set antennas [check_antennas -report_file $reports/6_final_antennas.txt]

# FINAL DATABASE
save_stage 6_final
set fill_masters [lsort -unique [concat {*}[lmap pattern $::env(FILL_CELLS) {
  lmap master [get_lib_cells $pattern] { get_name $master }
}]]]
write_verilog -remove_cells $fill_masters $::env(BUILD_DIR)/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef

# REPORTS
report_memory_clocks
report_stage 6_final
report_wire_length -summary

# EQUIVALENCE COPY
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $fill_masters $::env(BUILD_DIR)/6_final_equiv.v

if {$markers > 0 || $antennas > 0} {
  error "routing check found $markers violations and $antennas antenna violations"
}
