source [file join [file dirname [info script]] read_levels.tcl]

set level [setting SLEW_LEVEL]
set mode [setting SLEW_MODE]
set corner [setting SLEW_CORNER]
set report [setting SLEW_REPORT]
set shown 10

# LIMIT
# The constraints' own limit on clock paths. The check stops where they set none.
set limit [setting MAX_CLOCK_TRANSITION_NS]
if {![string is double -strict $limit]} {
  error "MAX_CLOCK_TRANSITION_NS is not a number: $limit"
}

# DESIGN
read_levels
read_level_parasitics
report_parasitic_annotation

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc [existing [setting SLEW_SDC]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A load that the constraints set after the parasitics is timed wrongly until
# the parasitics are read again.
read_level_parasitics

# CLOCK NETWORK
# Every port and leaf pin that carries a clock in this mode: sources, trunks,
# buffers, gates, muxes, and the clock pins of registers and macros. Case
# analysis takes the deselected side of a root mux out, so that scan_clk's
# trunk counts in shift alone.
set slews {}
foreach port [all_inputs] {
  if {[llength [get_property $port clocks]]} {
    lappend slews [list [get_property $port slew_max] [get_full_name $port] port]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [llength [get_property $pin clocks]]} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] $cell]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]

# REPORT
set label "$level $mode $corner"
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
set lines [list "Clock slew, $label, limit $limit ns" "" [format "%9s  %-16s %s" slew cell pin]]
foreach entry $slews {
  lassign $entry slew name cell
  lappend lines [format "%9.3f  %-16s %s" $slew $cell $name]
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out

if {![llength $slews]} {
  puts "CLOCK SLEW FAIL: $label, no pin carries a clock"
  exit 1
}
lassign [lindex $slews 0] worst worst_pin worst_cell
puts [format "clock slew %s: %d clock pins, worst %.3f ns at %s (%s), %d over the limit of %s ns" \
  $label [llength $slews] $worst $worst_pin $worst_cell $over $limit]
foreach entry [lrange $slews 0 [expr {$shown - 1}]] {
  lassign $entry slew name cell
  puts [format "%s %s: %.3f ns at %s (%s)" [expr {$slew > $limit ? "FAIL" : "worst"}] $label $slew $name $cell]
}

# INSERTION
# Not judged here: the latest arrival of each clock at its registers' clock
# pins, from its source port, to show what the trunks cost. The earlier of the
# two edges at a pin is the one that the source's rising edge starts, also
# behind an inverter.
foreach clock [all_clocks] {
  set latest ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20 && ($latest eq "" || $arrival > [lindex $latest 0])} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$latest ne ""} {
    puts [format "insertion %s %s: %.3f ns at %s" $label [get_name $clock] {*}$latest]
  }
}

if {$over} {
  puts "CLOCK SLEW FAIL: $label, $over pins over $limit ns"
  exit 1
}
puts "CLOCK SLEW PASS: $label"
