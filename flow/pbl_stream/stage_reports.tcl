# SLACK BY CORNER
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
    set worst [expr {$path ne "" ? [get_property $path slack] : 0.0}]
  }
  list $worst $total
}

# REGISTER CLOCK ARRIVALS
# Insertion and skew count the registers alone, as the top's flat budget does.
# Macros and clock gates are left out.
proc register_clock_spread {corner} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    lappend arrivals [clock_arrival $pin $corner]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list [lindex $arrivals 0] $mean [lindex $arrivals end]
}

proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports

  # TIMING
  lassign [corner_slack slow max] setup_wns setup_tns
  lassign [corner_slack fast min] hold_wns hold_tns
  lassign [corner_slack fast max] fast_setup_wns -
  lassign [corner_slack slow min] slow_hold_wns -
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
      -fields {fanout capacitance slew} -digits 3 > $reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
      -format full_clock -digits 3 > $reports/${stage}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  # CLOCKS
  set clocks {}
  foreach corner {slow fast} {
    lassign [register_clock_spread $corner] first mean last
    dict set clocks $corner [list $first $mean $last [expr {$last - $first}]]
  }
  with_output_to_variable skew {
    report_clock_skew -digits 3
    report_clock_skew -hold -digits 3
  }
  set out [open $reports/${stage}_clock.txt w]
  puts $out [string trim $skew]
  dict for {corner values} $clocks {
    puts $out [format "%s: register clock arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $corner [lindex $values 0] [lindex $values 2] [lindex $values 1] [lindex $values 3]]
  }
  close $out

  # AREA
  with_output_to_variable area {
    report_design_area
  }
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> design_area utilization

  # SUMMARY
  lassign [dict get $clocks slow] - slow_mean - slow_spread
  lassign [dict get $clocks fast] - fast_mean - fast_spread
  set line [format "%-14s setup slow %7.3f ns (TNS %8.3f)  hold fast %7.3f ns (TNS %8.3f)  setup fast %7.3f  hold slow %7.3f  insertion %.3f/%.3f ns  spread %.3f/%.3f ns  area %.0f um2  utilization %s%%" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $fast_setup_wns $slow_hold_wns \
    $slow_mean $fast_mean $slow_spread $fast_spread $design_area $utilization]
  puts $line

  # A stage that runs again replaces its own line.
  set lines {}
  if {[file exists $reports/summary.txt]} {
    set in [open $reports/summary.txt]
    foreach old [split [string trim [read $in]] \n] {
      if {[lindex $old 0] ne $stage} {
        lappend lines $old
      }
    }
    close $in
  }
  lappend lines $line
  set out [open $reports/summary.txt w]
  puts $out [join [lsort $lines] \n]
  close $out
}
