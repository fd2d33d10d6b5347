source $::env(FLOW_COMMON)/stage.tcl
source $::env(STREAM_FLOW)/corners.tcl
source $::env(STREAM_FLOW)/memory_clock.tcl
source $::env(STREAM_FLOW)/stage_reports.tcl
open_corner_stage 7_2_route
read_built_constraints
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTING CHECK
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
check_antennas -report_file $reports/6_final_antennas.txt

# FINAL DATABASE
save_stage 6_final
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach master [get_lib_cells $pattern] {
    lappend fill_masters [get_name $master]
  }
}
write_verilog -remove_cells [lsort -unique $fill_masters] $::env(BUILD_DIR)/6_final.v

# PARASITICS AS SIGN-OFF READS THEM
# Release 1.0 timed its views on the router's extraction with a tenth of the
# vias' resistance. The ECO's views use the technology LEF's via resistance
# and the 12% spread of sign-off's corners, as the top does.
source $::env(TOP_FLOW)/corners.tcl
extract_corners 6_final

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
write_verilog -remove_cells [lsort -unique $fill_masters] $::env(BUILD_DIR)/6_final_equiv.v

if {$markers > 0} {
  error "routing check found $markers violations"
}
