source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/memory_clock.tcl
source [file dirname [info script]]/stage_reports.tcl
open_corner_stage 6_3_route
read_built_constraints
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# FILL
# Only plain fill cells go into the rows, because the kit's decap cells break
# rule M1.b.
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
# Extraction drops the router's patches, so the database is written first.
save_stage 6_final
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach master [get_lib_cells $pattern] {
    lappend fill_masters [get_name $master]
  }
}
write_verilog -remove_cells [lsort -unique $fill_masters] $::env(BUILD_DIR)/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef

# REPORTS
report_memory_clocks
report_stage 6_final
report_wire_length -summary

# EQUIVALENCE COPY
# The RTL ties the scan outputs low while the layout drives them from the
# chains, so the copy for the equivalence check leaves them out.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [lsort -unique $fill_masters] $::env(BUILD_DIR)/6_final_equiv.v

if {$markers > 0} {
  error "routing check found $markers violations"
}
