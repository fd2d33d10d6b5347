source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
open_corner_stage 6_3_route
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# FILL
# Only plain fill cells go into the rows, because the kit's decap cells break
# rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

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
set antennas [check_antennas -report_file $reports/6_final_antennas.txt]

# FINAL DATABASE
# Extraction drops the router's patches, so the database and DEF are written first.
save_stage 6_final
set fill_masters [lsort -unique [concat {*}[lmap pattern $::env(FILL_CELLS) {
  lmap master [get_lib_cells $pattern] { get_name $master }
}]]]
write_verilog -remove_cells $fill_masters $::env(BUILD_DIR)/6_final.v

# PARASITICS
extract_corners 6_final

# REPORTS
report_stage 6_final
report_wire_length -summary

if {$markers > 0 || $antennas > 0} {
  error "routing check found $markers violations and $antennas antenna violations"
}
