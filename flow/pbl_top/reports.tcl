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

# CLOCK ARRIVAL
# Mean of the early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at [get_full_name $pin]"
}

proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

# The top's own core_clk registers, and the partitions' clock pins, whose
# registers follow by the partitions' own insertion.
proc core_clock_figures {corner} {
  set registers {}
  set partitions {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      lappend partitions [clock_arrival $pin $corner]
    } elseif {![get_property $cell is_clock_gate]} {
      lappend registers [clock_arrival $pin $corner]
    }
  }
  if {![llength $partitions]} {
    foreach stream {0 1 2 3} {
      lappend partitions [clock_arrival [get_pins u_stream$stream/core_clk] $corner]
    }
  }
  concat [spread $registers] [spread $partitions]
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
  set lines {}
  foreach corner {slow fast} {
    lassign [core_clock_figures $corner] first mean last pin_first - pin_last
    dict set clocks $corner [list $mean [expr {$last - $first}]]
    lappend lines [format "%s: core_clk at top registers %.3f to %.3f ns, mean %.3f ns; at partition clock pins %.3f to %.3f ns" \
      $corner $first $last $mean $pin_first $pin_last]
  }
  with_output_to_variable latency {
    report_clock_latency -include_internal_latency -digits 3
  }
  set out [open $reports/${stage}_clock.txt w]
  puts $out [join $lines \n]
  puts $out [string trim $latency]
  close $out
  puts [join $lines \n]

  # AREA
  with_output_to_variable area {
    report_design_area
  }
  regexp {Design area ([0-9.]+) um\^2} $area -> design_area
  set cells 0
  set cell_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # SUMMARY
  lassign [dict get $clocks slow] slow_mean slow_spread
  lassign [dict get $clocks fast] fast_mean fast_spread
  set line [format "%-14s setup slow %7.3f ns (TNS %8.3f)  hold fast %7.3f ns (TNS %8.3f)  setup fast %7.3f  hold slow %7.3f  top registers %.3f/%.3f ns, spread %.3f/%.3f ns  cells %d, %.0f um2" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $fast_setup_wns $slow_hold_wns \
    $slow_mean $fast_mean $slow_spread $fast_spread $cells $cell_area]
  puts $line

  # A stage that runs again replaces its own line.
  set summary {}
  if {[file exists $reports/summary.txt]} {
    set in [open $reports/summary.txt]
    foreach old [split [string trim [read $in]] \n] {
      if {[lindex $old 0] ne $stage} {
        lappend summary $old
      }
    }
    close $in
  }
  lappend summary $line
  set out [open $reports/summary.txt w]
  puts $out [join [lsort $summary] \n]
  close $out
}
