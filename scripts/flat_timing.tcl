source [file join [file dirname [info script]] read_levels.tcl]

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# DESIGN
read_levels
read_level_parasitics
report_parasitic_annotation

# CONSTRAINTS
# The constraints take their mode from SIGNOFF_MODE, and count the port
# budgets from the propagated clock once the tree is marked as built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc [existing [setting FLAT_SDC]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A load that the constraints set after the parasitics is timed wrongly until
# the parasitics are read again.
read_level_parasitics

# SLACK
set label "$mode $corner[estimate_note]"
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup > 1e20 || $hold > 1e20} {
  fail "$label: no timed path"
}
puts [format "flat %s: worst setup %.3f ns, worst hold %.3f ns" $label $setup $hold]
if {$setup < 0} {
  fail [format "%s: setup slack %.3f ns" $label $setup]
}
if {$hold < 0} {
  fail [format "%s: hold slack %.3f ns" $label $hold]
}

file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report

# CLOCK INSERTION AND SKEW
# Every flop on the clock counts, in the top and in each partition. SRAM clock
# pins are left out because their taps run ahead of the flops on purpose.
set clock [setting FLAT_CLOCK]
if {$clock ne ""} {
  set blocks [lmap instance [block_instances] {get_full_name $instance}]
  set sinks [dict create top 0]
  foreach block $blocks {
    dict set sinks $block 0
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "$label: no $clock arrival at $name"
      continue
    }
    lappend arrivals [list $arrival $name]
    set level [lindex [split $name /] 0]
    dict incr sinks [expr {$level in $blocks ? $level : "top"}]
  }
  dict for {level count} $sinks {
    puts "$clock sinks in $level: $count"
    if {$count == 0} {
      fail "$label: no $clock sinks in $level"
    }
  }

  if {[llength $arrivals]} {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns over %d sinks" \
      $clock $label $latest $latest_pin $earliest $earliest_pin $skew [llength $arrivals]]
    if {$latest > [setting FLAT_MAX_INSERTION]} {
      fail [format "%s %s: insertion %.3f ns, limit %s ns" $clock $label $latest $::env(FLAT_MAX_INSERTION)]
    }
    if {$skew > [setting FLAT_MAX_SKEW]} {
      fail [format "%s %s: skew %.3f ns, limit %s ns" $clock $label $skew $::env(FLAT_MAX_SKEW)]
    }
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL: $label, $failures failures"
  exit 1
}
puts "FLAT TIMING PASS: $label"
