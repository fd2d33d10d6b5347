source [file join [file dirname [info script]] read_levels.tcl]

set scope [split [setting POWER_SCOPE] .]
set limit [setting POWER_MAX_RATIO_PCT]
set report [setting POWER_REPORT]

# DESIGN
read_levels
read_level_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc [existing [setting POWER_SDC]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_level_parasitics

# ACTIVITY
# The SAIF lists nets by instance. Each net's toggles and high time go to the
# pin that drives it, under the net's name as the timer prints it.
proc read_saif_nets {file} {
  global scope
  set in [open [existing $file]]
  set path {}
  set duration 0
  set nets [dict create]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    }
    if {[string match "(TIMESCALE*" $line] && $line ne "(TIMESCALE 1 ps)"} {
      close $in
      error "$file is not in picoseconds: $line"
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path $name
      continue
    }
    if {$line eq "(NET"} {
      lappend path {}
      continue
    }
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
      set instances [lsearch -all -inline -not -exact $path {}]
      if {[lrange $instances 0 [llength $scope]-1] eq $scope} {
        set net [string map {\\ {}} [join [concat [lrange $instances [llength $scope] end] [list $name]] /]]
        dict set nets $net [list $toggles $high $unknown]
      }
      continue
    }
    if {$line eq ")"} {
      set path [lrange $path 0 end-1]
      continue
    }
    if {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE)\M} $line]} {
      close $in
      error "unreadable line in $file: $line"
    }
  }
  close $in
  if {$duration <= 0 || ![dict size $nets]} {
    error "$file holds no window of $scope"
  }
  return [list $duration $nets]
}

# Each window's unknown time is taken once at no toggles, which is the
# annotation of the figure itself, and once at the pin's own toggle rate over
# the known part of the load window, which gives the high end of its power.
proc known_rate {net} {
  global load_nets load_duration
  if {![dict exists $load_nets $net]} {
    return ""
  }
  lassign [dict get $load_nets $net] toggles high x_time
  if {$x_time >= $load_duration} {
    return ""
  }
  return [expr {double($toggles) / ($load_duration - $x_time)}]
}

# A pin with no known time under load can only be left out of the bound when
# neither its driver nor any of its loads is a standard cell. A port on the
# net, such as a chain's scan output behind a spare flop, is no cell.
proc reaches_cells {pin net} {
  foreach other [concat [list $pin] [get_pins -quiet -of_objects $net]] {
    set cell [get_cells -quiet -of_objects $other]
    if {$cell ne "" && [string match sg13g2_* [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

proc annotate {file duration nets} {
  global unknown_pins unbounded
  set window_ns [expr {$duration / 1000.0}]
  set annotated 0
  set missing 0
  set unknown 0
  set unknown_pins {}
  set unbounded {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
      incr missing
      continue
    }
    lassign [dict get $nets $name] toggles high x_time
    set_power_activity -pins $pin -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
    incr annotated
    if {$x_time > 0} {
      incr unknown
      set rate [known_rate $name]
      if {$rate ne ""} {
        set density [expr {($toggles + $x_time * $rate) / $window_ns}]
        lappend unknown_pins $pin $density [expr {double($high) / $duration}]
      } elseif {[reaches_cells $pin $net]} {
        lappend unbounded [get_full_name $pin]
      }
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $nets $name]} {
      lassign [dict get $nets $name] toggles high x_time
      set_power_activity -input_ports $port -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
      if {$x_time > 0} {
        incr unknown
        lappend unbounded $name
      }
    }
  }
  puts [format "%s: %.1f ns, %d driver pins annotated, %d not in the file, %d unknown for part of the window" \
    $file $window_ns $annotated $missing $unknown]
  if {$missing} {
    error "$file does not match the netlist: $missing of [expr {$annotated + $missing}] drivers missing"
  }
  return $window_ns
}

# The pins kept by annotate are moved to their high activity.
proc annotate_high {} {
  global unknown_pins
  foreach {pin density duty} $unknown_pins {
    set_power_activity -pins $pin -density $density -duty $duty
  }
}

# POWER
# Standard-cell power is that of the kit's cells, SRAMs left out, summed over
# the top's own cells and over each partition.
proc level_power {} {
  set blocks [lmap instance [block_instances] {get_full_name $instance}]
  set power [dict create top 0.0]
  foreach block $blocks {
    dict set power $block 0.0
  }
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || ![string match sg13g2_* [get_property $instance ref_name]]} {
      continue
    }
    set level [lindex [split [get_full_name $instance] /] 0]
    if {$level ni $blocks} {
      set level top
    }
    dict set power $level [expr {[dict get $power $level] + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
  }
  return $power
}

file mkdir [file dirname $report]
set lines {}
set failures {}
foreach window {load idle} {
  set file [setting POWER_[string toupper $window]_SAIF]
  lassign [read_saif_nets $file] duration nets
  if {$window eq "load"} {
    set load_duration $duration
    set load_nets $nets
  }
  set window_ns [annotate $file $duration $nets]
  set power [level_power]
  set cells($window) [tcl::mathop::+ {*}[dict values $power]]
  set levels [join [lmap {level watts} $power {format "%s %.3f" $level [expr {1e3 * $watts}]}] ", "]
  lappend lines [format "%-4s %8.1f ns %9.3f mW (%s)" $window $window_ns [expr {1e3 * $cells($window)}] $levels]
  report_power > $report.$window

  # BOUND
  set unknown($window) [expr {[llength $unknown_pins] / 3}]
  set unbounded_pins($window) $unbounded
  annotate_high
  set cells_high($window) [tcl::mathop::+ {*}[dict values [level_power]]]
  lappend lines [format "%-4s %8.1f ns %9.3f mW at most, %d unknown pins at their load rate, %d with no known rate" \
    $window $window_ns [expr {1e3 * $cells_high($window)}] $unknown($window) [llength $unbounded]]
}

set ratio [expr {100.0 * $cells(idle) / $cells(load)}]
lappend lines [format "idle standard-cell power is %.2f%% of full load, limit %s%%%s" $ratio $limit [estimate_note]]
if {$ratio > $limit} {
  lappend failures [format "%.2f%% exceeds %s%%" $ratio $limit]
}

set unbounded [lsort -unique [concat $unbounded_pins(load) $unbounded_pins(idle)]]
if {[llength $unbounded]} {
  foreach pin [lrange $unbounded 0 9] {
    lappend lines "no known toggle rate under load: $pin"
  }
  lappend lines "idle ratio bound: not computed, [llength $unbounded] unknown pins have no known toggle rate under load"
  lappend failures "the idle ratio bound cannot be computed"
} else {
  set low [expr {100.0 * $cells(idle) / $cells_high(load)}]
  set high [expr {100.0 * $cells_high(idle) / $cells(load)}]
  lappend lines [format "idle ratio bound: low %.2f%% high %.2f%%" $low $high]
  if {$high > $limit} {
    lappend failures [format "the high end of the idle ratio bound %.2f%% exceeds %s%%" $high $limit]
  }
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {[llength $failures]} {
  foreach failure $failures {
    puts "IDLE POWER FAIL: $failure"
  }
  exit 1
}
puts "IDLE POWER PASS: [format %.2f $ratio]%[estimate_note], bound [format "%.2f%% to %.2f%%" $low $high]"
