# LONG NETS
# The read-back, the stream slices, the control split and merge and the scan
# outputs cross the bands and the strips in nets of up to 1.5 mm. Each such net
# gets a driver sized for its wire and repeaters at LONG_NET_SPACING at most,
# and is kept to LONG_NET_LAYERS where that names a range. The slice registers
# cannot be sized, because the scan flops are barred from repair, so they get
# a buffer beside them instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_layers $::env(LONG_NET_LAYERS)
set long_length [expr {$::env(LONG_NET_LENGTH) * $dbu}]
set long_spacing [expr {$::env(LONG_NET_SPACING) * $dbu}]
set long_slew $::env(LONG_NET_SLEW)
set long_buffer $::env(LONG_NET_BUFFER)
if {$long_layers ne ""} {
  source $::env(NET_LAYERS_TCL)
}

# CLASSES
# A net takes the class of the logic at both ends of the chain of buffers and
# inverters that it belongs to. Hold delay cells count as part of the chain.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
}

proc chain_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [net_driver_of_inst $inst]
      if {$output ne "NULL"} {
        lappend sinks {*}[chain_sinks $output]
      }
    } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc net_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  switch -regexp -- $name {
    {^scan_out}                             { return scan_out }
    {^u_stream\d_slice/}                    { return slice }
    {^u_stream\d/scan_out}                  { return scan_out }
    {^u_(ctl_split|spec_merge|blank_merge)/} { return split_merge }
    {^u_regs/}                              { return registers }
    default                                 { return other }
  }
}

proc long_net_class {net} {
  set source [unit_of [chain_source $net]]
  set sinks [lsort -unique [lmap sink [chain_sinks $net] { unit_of $sink }]]
  if {$source eq "scan_out" || "scan_out" in $sinks} {
    return "scan outputs"
  } elseif {$source eq "slice" && "registers" in $sinks} {
    return "register read-back"
  } elseif {"slice" in $sinks} {
    return "stream slices"
  } elseif {"split_merge" in $sinks} {
    return "control split and merge"
  }
  return ""
}

# Pin positions in database units.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc net_span {net} {
  set xs [lmap point [pin_points $net] { lindex $point 0 }]
  set ys [lmap point [pin_points $net] { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc sta_net {net} {
  get_nets [string map {\\ {}} [$net getName]]
}

proc as_db_inst {inst} {
  if {[string match *_p_Instance $inst]} {
    return [sta::sta_to_db_inst $inst]
  }
  return $inst
}

proc long_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [net_driver $net] eq "NULL"} continue
    if {[net_span $net] < $::long_length} continue
    set class [long_net_class $net]
    if {$class ne ""} {
      lappend nets $net $class
    }
  }
  return $nets
}

set selected [long_nets]
puts "long nets: [expr {[llength $selected] / 2}] nets of [format %.0f $::env(LONG_NET_LENGTH)] um or more"

# DRIVERS
# A register, a gate or a partition pin that drives a long net gets a buffer
# beside it for all of its loads.
set new_cells {}
proc buffer_driver {net} {
  set driver [net_driver $net]
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$driver getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  } else {
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  set buffer [as_db_inst [insert_buffer -buffer_cell $::long_buffer -net [get_full_name [sta_net $net]] \
    -location $location -buffer_name long_driver -net_name long_driver]]
  lappend ::new_cells $buffer
  return $buffer
}

set driver_buffers 0
foreach {net class} $selected {
  if {![is_repeater [[net_driver $net] getInst]]} {
    buffer_driver $net
    incr driver_buffers
  }
}
puts "long nets: $driver_buffers drivers buffered"

# REPEATERS
# A two-pin net longer than the spacing gets evenly spaced repeaters on an L
# from its driver to its load. The corner of the L is taken outside the
# partitions and the channels between them, which are closed to the top's
# cells.
set cluster {1e12 1e12 0 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign $cluster xl yl xh yh
    set cluster [list [expr {min($xl, [$box xMin])}] [expr {min($yl, [$box yMin])}] \
      [expr {max($xh, [$box xMax])}] [expr {max($yh, [$box yMax])}]]
  }
}

proc in_cluster {x y} {
  lassign $::cluster xl yl xh yh
  expr {$x > $xl && $x < $xh && $y > $yl && $y < $yh}
}

proc leg_clear {x0 y0 x1 y1} {
  set steps [expr {max(1, int((abs($x1 - $x0) + abs($y1 - $y0)) / (20.0 * $::dbu)))}]
  for {set step 0} {$step <= $steps} {incr step} {
    if {[in_cluster [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]} {
      return 0
    }
  }
  return 1
}

set repeaters 0
set unrepeated {}
foreach {net class} [long_nets] {
  set span [net_span $net]
  if {$span <= $long_spacing || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
  set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  if {$load eq ""} continue
  set driver [net_driver $net]
  lassign [$driver getAvgXY] - xd yd
  lassign [$load getAvgXY] - xl yl
  set corner {}
  foreach candidate [list [list $xd $yl] [list $xl $yd]] {
    lassign $candidate xc yc
    if {[leg_clear $xd $yd $xc $yc] && [leg_clear $xc $yc $xl $yl]} {
      set corner $candidate
      break
    }
  }
  if {$corner eq ""} {
    lappend unrepeated [$net getName]
    continue
  }
  lassign $corner xc yc
  set first_leg [expr {abs($xc - $xd) + abs($yc - $yd)}]
  set count [expr {int(ceil(double($span) / $long_spacing)) - 1}]
  set pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
  # Repeaters go in from the load back to the driver, each before the last.
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {double($span) * $index / ($count + 1)}]
    if {$distance <= $first_leg} {
      set fraction [expr {$first_leg > 0 ? $distance / $first_leg : 0}]
      set x [expr {$xd + ($xc - $xd) * $fraction}]
      set y [expr {$yd + ($yc - $yd) * $fraction}]
    } else {
      set fraction [expr {($distance - $first_leg) / ($span - $first_leg)}]
      set x [expr {$xc + ($xl - $xc) * $fraction}]
      set y [expr {$yc + ($yl - $yc) * $fraction}]
    }
    set repeater [as_db_inst [insert_buffer -buffer_cell $long_buffer -load_pins $pin \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name long_repeater -net_name long_repeater]]
    lappend new_cells $repeater
    set pin [get_pins [string map {\\ {}} [$repeater getName]]/A]
    incr repeaters
  }
}
puts "long nets: $repeaters repeaters, [llength $unrepeated] nets left without for want of a clear path"

# LAYERS
set selected [long_nets]
if {$long_layers ne ""} {
  keep_nets_on_layers [lmap {net class} $selected { $net getName }] $long_layers
}
detailed_placement

# UPPER LAYER WIRES
# The platform's wire values give Metal5 and TopMetal1 about half of the
# capacitance that extraction finds on this die's crowded bands, where Metal4
# to TopMetal1 all have 0.17 to 0.20 fF/um, and 12% more at the slow corner.
# The sizes below are chosen with LONG_NET_WIRE_CAP on these three layers.
# Metal4 and Metal5 take the platform's values back afterwards, because the
# stage's repairs then buffered the long scan and reset nets of the west strip
# every 100 um. TopMetal1, which the platform's file leaves to the LEF, keeps
# the extracted value.
foreach layer {Metal4 Metal5 TopMetal1} {
  set_layer_rc -layer $layer -capacitance [expr {$::env(LONG_NET_WIRE_CAP) / 1000.0}]
}

# DRIVER SIZES
# Sizes follow the global routes, so a first route is made here. Each driving
# buffer or inverter grows a size at a time until every pin of its net is
# within LONG_NET_SLEW. A second round takes up the loads that the first made
# larger. The band crossing buffers are sized too, and stay dont_touch.
global_route -allow_congestion
estimate_parasitics -global_routing

# The timer leaves out the slew of a net that a tie cell holds, which sign-off
# still checks. Such a net is judged by its load, at the 6.2 ns/pF of the
# size-one buffer and inverter at the slow corner.
proc net_slew {net} {
  set sta_net [sta_net $net]
  set driver [net_driver $net]
  set inst [$driver getInst]
  set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set size 1
    regexp {_(\d+)$} [[$inst getMaster] getName] -> size
    return [expr {6.2 / $size * [get_property $sta_net capacitance]}]
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Shorter nets of the classes whose pins already pass LONG_NET_SLEW, mostly
# gates inside the split and merge fences, are taken in too. A gate among
# their drivers gets a buffer beside it.
set short_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [net_driver $net] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [dict exists $selected $net]} continue
  if {[net_slew $net] <= $long_slew} continue
  set class [long_net_class $net]
  if {$class eq ""} continue
  if {![is_repeater [[net_driver $net] getInst]]} {
    set net [[[buffer_driver $net] findITerm X] getNet]
  }
  lappend selected $net $class
  incr short_nets
}
puts "long nets: $short_nets shorter nets over [format %.2f $long_slew] ns"

set resized 0
foreach round {1 2} {
  foreach {net class} $selected {
    set inst [[net_driver $net] getInst]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
      if {$inst in $new_cells || ![regexp {(^|/)cross_(north|south|east)} $name]} continue
      unset_dont_touch $name
    }
    while {[net_slew $net] > $long_slew && $size < 16} {
      set size [expr {$size * 2}]
      replace_cell [string map {\\ {}} $name] ${family}_$size
      incr resized
    }
    if {$inst ni $new_cells} {
      lappend new_cells $inst
    }
  }
}
puts "long nets: $resized size steps"

# The drivers and repeaters keep their cells through the repairs that follow.
foreach inst $new_cells {
  set_dont_touch [$inst getName]
}
detailed_placement
source $::env(RC_FILE)

# REPORT
# Slew and load at the global routes for each class, and the share of the
# routes on the upper layers.
set layer_range [expr {$long_layers ne "" ? $long_layers : $::env(SIGNAL_LAYERS)}]
lassign [split $layer_range -] low high
set tech [[ord::get_db] getTech]
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
set worst [dict create]
set guide_total 0.0
set guide_inside 0.0
foreach {net class} $selected {
  set slew [net_slew $net]
  set load [get_property [sta_net $net] capacitance]
  lassign [expr {[dict exists $worst $class] ? [dict get $worst $class] : {0 0 0}}] count worst_slew worst_load
  dict set worst $class [list [incr count] [expr {max($worst_slew, $slew)}] [expr {max($worst_load, $load)}]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    set level [[$guide getLayer] getRoutingLevel]
    set guide_total [expr {$guide_total + $length}]
    if {$level >= $low_level && $level <= $high_level} {
      set guide_inside [expr {$guide_inside + $length}]
    }
  }
}
dict for {class figures} $worst {
  lassign $figures count worst_slew worst_load
  puts [format "long nets: %-24s %5d nets, worst slew %.3f ns, worst load %.1f fF" $class $count $worst_slew [expr {$worst_load * 1000}]]
}
puts [format "long nets: %.1f%% of %.0f um of guides on %s" [expr {100 * $guide_inside / max($guide_total, 1)}] $guide_total $layer_range]
