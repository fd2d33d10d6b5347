set design $::env(LANE_DESIGN)
set corner $::env(LANE_CORNER)
set report $::env(LANE_REPORT)
set spread_limit 0.3
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# DESIGN
# One corner a session, as sign-off times them.
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
    read_lef $lef
  }
  read_def $design
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
if {[info exists ::env(LANE_SPEF)]} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# CAPTURE FLOPS
# Each lane data pin is followed through its buffers to the flops it feeds. A
# flop whose clock pin sees the lane clock's rising edge first captures on the
# rising edge, the others on the falling edge through the lane inverter.
proc loads_through_buffers {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend flops {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $flops
}

set lanes {}
foreach bterm [$block getBTerms] {
  if {[regexp {^lane([0-9]+)_clk$} [$bterm getName] -> lane]} {
    lappend lanes $lane
  }
}
if {![llength $lanes]} {
  error "no lane clock port in $design"
}

set parasitics [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "estimated from placement"}]
set lines [list "Lane capture at the $corner corner, $design" "parasitics: $parasitics" "" \
  [format "%-4s %-42s %-4s %9s %9s %9s %9s %9s %9s %10s" lane flop edge setup hold clock data from to "clk-data"]]
foreach lane [lsort -integer $lanes] {
  set clock [get_clocks lane${lane}_clk]
  set period [get_property $clock period]
  set half_period [expr {$period / 2.0}]

  # PIN WINDOW
  # Both edges launch, so the latest arrival at a pin belongs to the falling
  # edge and is taken one period back to the rising edge that captures it.
  set opens {}
  set closes {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^lane${lane}_(frame|data)" [$bterm getName]]} continue
    set port [get_ports [$bterm getName]]
    lappend opens [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall]) - $period}]
    lappend closes [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
  }
  if {![llength $opens]} {
    error "lane $lane has no data or frame port in $design"
  }
  set window_open [tcl::mathfunc::max {*}$opens]
  set window_close [tcl::mathfunc::min {*}$closes]

  set rows {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^lane${lane}_(frame|data)" [$bterm getName]]} continue
    set port [get_ports [$bterm getName]]
    foreach flop [loads_through_buffers [$bterm getNet]] {
      set name [string map {\\ {}} [$flop getName]]
      set clock_pin [get_pins $name/CLK]
      set data_pin [get_pins $name/D]

      # The falling flops' clock pin rises half a period after the lane clock
      # rises, behind the inverter, and that edge is taken as theirs.
      set rise_latency [get_property $clock_pin arrival_max_rise]
      set fall_latency [get_property $clock_pin arrival_max_fall]
      if {$rise_latency < $fall_latency} {
        set edge rise
        set clock_arrival $rise_latency
      } else {
        set edge fall
        set clock_arrival [expr {$rise_latency - $half_period}]
      }
      set data_delay [expr {max([get_property $data_pin arrival_max_rise] - [get_property $port arrival_max_rise], \
        [get_property $data_pin arrival_max_fall] - [get_property $port arrival_max_fall])}]
      set setup [get_property $data_pin slack_max]
      set hold [get_property $data_pin slack_min]
      set difference [expr {$clock_arrival - $data_delay}]

      # The data window at the D pin, in the same time frame as the clock
      # arrival, from the edge that the flop captures on.
      set valid_from [expr {max([get_property $data_pin arrival_max_rise], \
        [get_property $data_pin arrival_max_fall]) - $period}]
      set valid_to [expr {min([get_property $data_pin arrival_min_rise], [get_property $data_pin arrival_min_fall])}]
      lappend rows [list $name $edge $setup $hold $clock_arrival $data_delay $valid_from $valid_to $difference]
    }
  }

  if {[llength $rows] != 8} {
    fail "lane $lane has [llength $rows] capture flops, not eight"
  }
  lappend lines [format "lane %s: data valid at the pins from %.3f to %.3f ns of each edge" $lane $window_open $window_close]
  foreach row $rows {
    lassign $row name edge setup hold clock_arrival data_delay valid_from valid_to difference
    lappend lines [format "%-4s %-42s %-4s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %10.3f" \
      $lane $name $edge $setup $hold $clock_arrival $data_delay $valid_from $valid_to $difference]
    if {$setup < 0} {
      fail "lane $lane $name misses setup by [format %.3f [expr {-$setup}]] ns at $corner"
    }
    if {$hold < 0} {
      fail "lane $lane $name misses hold by [format %.3f [expr {-$hold}]] ns at $corner"
    }
  }
  set differences [lmap row $rows { lindex $row end }]
  if {[llength $differences]} {
    set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    lappend lines [format "lane %s: clock minus data spread %.3f ns (limit %.1f)" $lane $spread $spread_limit] ""
    if {$spread > $spread_limit} {
      fail "lane $lane clock minus data spread [format %.3f $spread] ns at $corner, over $spread_limit ns"
    }
  }
}

# RESULT
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} {
  puts "lane capture: $failures failures at $corner"
  exit 1
}
puts "lane capture: every lane within its window and spread at $corner"
