source [file join [file dirname [info script]] read_levels.tcl]

# IDLE POWER BY GROUP
# A report, not a check: the standard-cell power of one SAIF window at the
# typical corner, split by level and by group of cells, to find where the
# idle power of one layout differs from another's. The design, constraints
# and annotation are those of scripts/idle_power.tcl; unknown time counts as
# no toggles. Groups, first match wins:
#   spare flop, spare gate  cells of the spare groups (spare_*)
#   clock                   cells whose output carries a clock: tree buffers,
#                           gates, muxes, inverters, trunk repeaters
#   register                cells with a clock pin
#   tie                     tie cells
#   logic                   every other cell
set scope [split [setting POWER_SCOPE] .]
set saif [setting POWER_SAIF]
set report [setting POWER_GROUPS_REPORT]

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
proc saif_nets {file} {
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
      error "$file is not in picoseconds: $line"
    }
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend path $name
    } elseif {$line eq "(NET"} {
      lappend path {}
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      set instances [lsearch -all -inline -not -exact $path {}]
      if {[lrange $instances 0 [llength $scope]-1] eq $scope} {
        set net [string map {\\ {}} [join [concat [lrange $instances [llength $scope] end] [list $name]] /]]
        dict set nets $net [list $toggles $high]
      }
    } elseif {$line eq ")"} {
      set path [lrange $path 0 end-1]
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE)\M} $line]} {
      error "unreadable line in $file: $line"
    }
  }
  close $in
  if {$duration <= 0 || ![dict size $nets]} {
    error "$file holds no window of $scope"
  }
  return [list $duration $nets]
}

lassign [saif_nets $saif] duration nets
set window_ns [expr {$duration / 1000.0}]
set missing 0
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
  lassign [dict get $nets $name] toggles high
  set_power_activity -pins $pin -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $nets $name]} {
    lassign [dict get $nets $name] toggles high
    set_power_activity -input_ports $port -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
  }
}
if {$missing} {
  error "$saif does not match the netlist: $missing drivers missing"
}

# GROUPS
proc cell_group {instance} {
  set leaf [lindex [split [get_full_name $instance] /] end]
  set ref [get_property $instance ref_name]
  if {[string match spare_* $leaf]} {
    return [expr {[string match sg13g2_sdf* $ref] ? "spare flop" : "spare gate"}]
  }
  set clocked 0
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      if {![get_property $pin is_register_clock]} {
        set has_clock_pin 0
        foreach other [get_pins -of_objects $instance] {
          if {[get_property $other is_register_clock]} {
            set has_clock_pin 1
          }
        }
        if {!$has_clock_pin} {
          return clock
        }
      }
    }
    if {[get_property $pin is_register_clock]} {
      set clocked 1
    }
  }
  if {$clocked} {
    return register
  }
  if {[string match sg13g2_tie* $ref]} {
    return tie
  }
  return logic
}

set blocks [lmap instance [block_instances] {get_full_name $instance}]
set groups {"spare flop" "spare gate" clock register tie logic}
foreach level [concat top partitions] {
  foreach group $groups {
    set power($level,$group) 0.0
    set count($level,$group) 0
  }
}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || ![string match sg13g2_* [get_property $instance ref_name]]} {
    continue
  }
  set level [expr {[lindex [split [get_full_name $instance] /] 0] in $blocks ? "partitions" : "top"}]
  set group [cell_group $instance]
  set power($level,$group) [expr {$power($level,$group) + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
  incr count($level,$group)
}

set lines [list [format "window %.1f ns of %s, typical corner, standard cells" $window_ns $saif] \
  [format "%-12s %9s %10s %9s %10s" group "top cells" "top mW" "4 parts" "4 parts mW"]]
set totals {0.0 0.0}
foreach group $groups {
  lappend lines [format "%-12s %9d %10.3f %9d %10.3f" $group $count(top,$group) [expr {1e3 * $power(top,$group)}] \
    $count(partitions,$group) [expr {1e3 * $power(partitions,$group)}]]
  set totals [list [expr {[lindex $totals 0] + $power(top,$group)}] [expr {[lindex $totals 1] + $power(partitions,$group)}]]
}
lappend lines [format "%-12s %9s %10.3f %9s %10.3f" total "" [expr {1e3 * [lindex $totals 0]}] "" [expr {1e3 * [lindex $totals 1]}]]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
