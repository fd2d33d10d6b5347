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

set lines [list "Lane capture at the $corner corner, $design" "" \
  [format "%-4s %-42s %-4s %9s %9s %9s %9s %10s" lane flop edge setup hold clock data "clk-data"]]
foreach lane [lsort -integer $lanes] {
  set clock [get_clocks lane${lane}_clk]
  set half_period [expr {[get_property $clock period] / 2.0}]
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
      lappend rows [list $name $edge $setup $hold $clock_arrival $data_delay $difference]
    }
  }

  if {[llength $rows] != 8} {
    fail "lane $lane has [llength $rows] capture flops, not eight"
  }
  foreach row $rows {
    lassign $row name edge setup hold clock_arrival data_delay difference
    lappend lines [format "%-4s %-42s %-4s %9.3f %9.3f %9.3f %9.3f %10.3f" \
      $lane $name $edge $setup $hold $clock_arrival $data_delay $difference]
    if {$setup < 0} {
      fail "lane $lane $name misses setup by [format %.3f [expr {-$setup}]] ns at $corner"
    }
    if {$hold < 0} {
      fail "lane $lane $name misses hold by [format %.3f [expr {-$hold}]] ns at $corner"
    }
  }
  set differences [lmap row $rows { lindex $row 6 }]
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
