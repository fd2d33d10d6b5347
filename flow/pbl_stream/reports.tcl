source $::env(FLOW_COMMON)/stage.tcl
open_stage 5_place
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# AREA
report_design_area
report_cell_usage

# CELLS BY UNIT
# Instances outside the units are the partition's own glue and the cells that placement added.
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return pbl_stream
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [unit_of [$inst getName]]
  if {[$master isBlock]} {
    set unit "$unit (macro)"
  }
  incr count($unit)
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
  set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set out [open $reports/cells_by_unit.txt w]
foreach unit [lsort [array names count]] {
  puts $out [format "%-28s %7d %12.0f" $unit $count($unit) $area($unit)]
}
close $out

# TIMING
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

# WORST PATHS BY UNIT
# The 1000 worst endpoints are counted by the units that launch and capture them.
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
  incr paths($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
}
set out [open $reports/worst_by_unit.txt w]
foreach key [lsort [array names paths]] {
  puts $out [format "%-40s %6d %8.3f" $key $paths($key) $worst($key)]
}
close $out

# CONGESTION
with_output_to_variable routability {
  check_routability -report_file $reports/congestion.rpt
}
puts $routability
set out [open $reports/congestion.txt w]
puts $out [string trim $routability]
close $out
