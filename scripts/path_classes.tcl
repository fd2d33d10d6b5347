source [file join [file dirname [info script]] read_levels.tcl]

set mode [setting PATHS_MODE]
set corner [setting PATHS_CORNER]
set side [setting PATHS_SIDE]
set table [setting PATHS_TABLE]
set report [setting PATHS_REPORT]

# DESIGN
read_levels
read_level_parasitics
report_parasitic_annotation

# CONSTRAINTS
# Set up as sign-off times a level: the mode's constraints with the clock tree
# marked as built, propagated clocks, on-chip variation, and recovery, removal
# and clock gating checks.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc [existing [setting PATHS_SDC]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load that the constraints set after the parasitics is timed wrongly until
# the parasitics are read again.
read_level_parasitics

# CLASSES
# A path takes the first class that fits it, tried in this order: reset,
# scan shift into a scan flop, paths leaving an SRAM, ports of the level, the
# partition boundary, clock crossings, and then the unit that holds the endpoint.
set partitions [lmap instance [get_cells -quiet -filter "ref_name == pbl_stream"] {get_full_name $instance}]

proc clock_name {clock} {
  expr {$clock in {NULL ""} ? "-" : [get_name $clock]}
}

proc partition_of {name} {
  global partitions
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return ""
}

proc port_class {port direction} {
  switch -glob -- $port {
    lane*     { return "lane capture" }
    s_axis_* -
    m_axis_*  { return "top stream $direction" }
    reg_*     { return "register port" }
    scan_*    { return "scan ports" }
    default   { return "partition $direction" }
  }
}

proc unit_class {name} {
  switch -glob -- $name {
    *_gate.u_cell/GATE    { return "clock gates" }
    *u_*_mem/*            { return "SRAM request" }
    *u_fft/u_rotator_*    { return "twiddle multiply" }
    *u_fft/*              { return "FFT butterflies" }
    *u_recon/u_equalize/* { return "equalizer" }
    *u_recon/*            { return "reconstruction control" }
    *u_ctl/*              { return "partition control" }
    *u_detect/*           { return "detector" }
    *u_blank/*            { return "blanker" }
    *u_spc_slice.* -
    *u_blk_slice.* -
    u_stream*_slice/*     { return "stream slices" }
    *_rst_sync/*          { return reset }
    u_lane*_rx/*          { return "lane receivers" }
    u_regs/*              { return "register block" }
    u_ctl_split/* -
    u_spec_merge/* -
    u_blank_merge/*       { return "control split and merge" }
    default               { return other }
  }
}

proc classify {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [$path_end pin]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]

  if {[$path_end check_role] in {recovery removal}} {
    return reset
  }
  if {[regexp {/SC[DE]$} $end]} {
    return "scan chains"
  }
  if {[string match *u_*_mem/u_macro/* $start]} {
    return "SRAM read"
  }
  if {$start eq "rst_n" || [string match */rst_n $end]} {
    return reset
  }
  if {[$start_pin is_top_level_port]} {
    return [port_class $start inputs]
  }
  if {[$end_pin is_top_level_port]} {
    return [port_class $end outputs]
  }
  if {[partition_of $start] ne [partition_of $end]} {
    return [expr {[partition_of $end] ne "" ? "partition inputs" : "partition outputs"}]
  }
  if {"-" ni [list $start_clock $end_clock] && $start_clock ne $end_clock} {
    return "lane clock crossings"
  }
  return [unit_class $end]
}

# WORST PATH OF EACH CLASS
# Every endpoint's worst path is classified, so a class whose paths all end
# behind a tighter path of another class does not appear.
set path_ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst [dict create]
set counts [dict create]
foreach path_end $path_ends {
  set class [classify $path_end]
  dict incr counts $class
  set slack [$path_end slack]
  if {![dict exists $worst $class] || $slack < [[dict get $worst $class] slack]} {
    dict set worst $class $path_end
  }
}

set overall [worst_slack -$side]
puts [format "paths %s %s %s: worst %.3f ns over %d endpoints" $mode $corner $side $overall [llength $path_ends]]
if {![llength $path_ends]} {
  error "no timed path in $mode at $corner"
}

# TABLE AND PATHS
# The first row holds the level's worst path of any class.
set rows {}
dict for {class path_end} $worst {
  lappend rows [list $class [expr {[$path_end slack] * 1e9}] $path_end]
}
set rows [lsort -real -index 1 $rows]
set rows [linsert $rows 0 [list all [lindex $rows 0 1] [lindex $rows 0 2]]]
dict set counts all [llength $path_ends]

file mkdir [file dirname $table]
set output [open $table w]
puts $output [join {class slack_ns endpoints check startpoint endpoint start_clock end_clock} \t]
foreach row $rows {
  lassign $row class slack path_end
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [$path_end pin]]
  puts $output [join [list $class [format %.3f $slack] [dict get $counts $class] [$path_end check_role] $start $end \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]] \t]
  puts [format "class %-24s %8.3f  %s -> %s" $class $slack $start $end]
}
close $output

# The report format stays as the last report_checks set it.
report_checks -path_delay $side -digits 3 -fields {slew cap fanout} > /dev/null
sta::redirect_file_begin $report
foreach row [lrange $rows 1 end] {
  lassign $row class slack path_end
  sta::report_line "Class: $class"
  sta::report_path_end $path_end
}
sta::redirect_file_end
