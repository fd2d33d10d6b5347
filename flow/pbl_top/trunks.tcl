# SETTINGS
set trunk_cells $::env(TRUNK_BUFFERS)
set trunk_pitch $::env(TRUNK_PITCH)
set trunk_max_slew $::env(TRUNK_MAX_SLEW)
set dbu [$block getDbUnitsPerMicron]

# CLOCK PORTS
# The flow times func alone, where scan_clk is no clock, so placement repairs
# the net from its port to the five root muxes as data, with small buffers far
# apart (release 1.3's review, findings I1 and J3). Every input port that
# reaches a root mux through buffers is rebuilt here as a trunk. A trunk
# carries the root mux inputs alone: any other load stops the stage.
proc is_root_input {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  expr {[string match *_clk_mux.u_cell $name] && [[$iterm getMTerm] getName] in {A0 A1}}
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc db_inst {inst} {
  if {[string match *_p_Instance $inst]} {
    return [sta::sta_to_db_inst $inst]
  }
  return $inst
}

proc pin_of {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc trunk_loads {net} {
  set sinks {}
  set buffers {}
  set strangers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_root_input $iterm]} {
      lappend sinks $iterm
    } elseif {[is_buffer $inst]} {
      lappend buffers $inst
      lassign [trunk_loads [[$inst findITerm X] getNet]] more_sinks more_buffers more_strangers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
      lappend strangers {*}$more_strangers
    } else {
      lappend strangers [$inst getName]
    }
  }
  list $sinks $buffers $strangers
}

# WAY
# The partitions and channels are closed to signals, so a trunk runs from its
# driver west to the middle of the west strip, then along the strip to the
# sink that lies farthest from the driver's row. Repeaters stand TRUNK_PITCH
# apart on it. Each sink taps the way at its nearest point, and its distance
# along the way decides which repeater drives it.
set core [$block getCoreArea]
set cluster_llx [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cluster_llx [expr {min($cluster_llx, [[$inst getBBox] xMin])}]
  }
}
set strip_x [expr {([$core xMin] + $cluster_llx) / 2.0 / $dbu}]

proc along_way {way point} {
  lassign $point px py
  set best ""
  set start 0.0
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set nx [expr {min(max($px, min($ax, $bx)), max($ax, $bx))}]
    set ny [expr {min(max($py, min($ay, $by)), max($ay, $by))}]
    set off [expr {abs($px - $nx) + abs($py - $ny)}]
    if {$best eq "" || $off < [lindex $best 1]} {
      set best [list [expr {$start + abs($nx - $ax) + abs($ny - $ay)}] $off]
    }
    set start [expr {$start + abs($bx - $ax) + abs($by - $ay)}]
  }
  lindex $best 0
}

proc way_point {way distance} {
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $length || $b eq [lindex $way end]} {
      set f [expr {$length > 0 ? min($distance / $length, 1.0) : 0.0}]
      return [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# TRUNKS
set trunks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port [$bterm getName]
  set port_net [$bterm getNet]
  lassign [trunk_loads $port_net] sinks buffers strangers
  if {![llength $sinks]} continue
  if {[llength $strangers]} {
    error "clock port $port reaches [lindex $strangers 0] on its way to the root muxes"
  }

  # The port buffer stays, and repair's buffers behind it go. Trunk cells and
  # nets are made dont_touch further down, so that neither the tree builder
  # nor repair changes them again.
  set driver_inst ""
  set driver_net $port_net
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set driver_inst [$iterm getInst]
      set driver_net [[$driver_inst findITerm X] getNet]
    }
  }
  set repair [lmap inst $buffers { expr {$inst eq $driver_inst ? [continue] : [$inst getName]} }]
  if {[llength $repair]} {
    remove_buffers {*}[lmap name $repair { get_cells [string map {\\ {}} $name] }]
  }
  if {$driver_inst ne ""} {
    replace_cell [get_cells [string map {\\ {}} [$driver_inst getName]]] [lindex $trunk_cells 0]
    set driver_net [[$driver_inst findITerm X] getNet]
    set start [centre [$driver_inst getBBox]]
  } else {
    set start [centre [[lindex [$bterm getBPins] 0] getBBox]]
  }

  set far_y [lindex $start 1]
  foreach iterm $sinks {
    set y [lindex [centre [[$iterm getInst] getBBox]] 1]
    if {abs($y - [lindex $start 1]) > abs($far_y - [lindex $start 1])} {
      set far_y $y
    }
  }
  set way [list $start [list $strip_x [lindex $start 1]] [list $strip_x $far_y]]

  set length 0.0
  set taps [dict create]
  foreach iterm $sinks {
    set distance [along_way $way [centre [[$iterm getInst] getBBox]]]
    set length [expr {max($length, $distance)}]
    dict lappend taps [expr {int($distance / $trunk_pitch)}] $iterm
  }

  # Repeaters go in from the far end, each driving its own taps and the next.
  set repeaters [expr {int($length / $trunk_pitch)}]
  set next {}
  set cells {}
  for {set index $repeaters} {$index > 0} {incr index -1} {
    set loads [lmap iterm [expr {[dict exists $taps $index] ? [dict get $taps $index] : {}}] { pin_of $iterm }]
    lappend loads {*}$next
    set name ${port}_trunk$index
    set inst [db_inst [insert_buffer -buffer_cell [lindex $trunk_cells 0] -load_pins $loads \
      -location [way_point $way [expr {$index * $trunk_pitch}]] -buffer_name ${name}_ -net_name ${name}_]]
    set next [list [get_pins [string map {\\ {}} [$inst getName]]/A]]
    lappend cells $inst
  }
  if {$driver_inst ne ""} {
    lappend cells $driver_inst
  }
  dict set trunks $port [dict create cells $cells sinks [llength $sinks] removed [llength $repair] length $length]
}
if {![dict exists $trunks scan_clk]} {
  error "scan_clk reaches no root mux"
}

# SIZES
# Each repeater, and the port buffer, is made larger until the pins it drives
# meet the slew aim, from placement's wire estimate at the slow corner.
detailed_placement
estimate_parasitics -placement

proc trunk_nets {cells port_net} {
  set nets [list $port_net]
  foreach inst $cells {
    lappend nets [[$inst findITerm X] getNet]
  }
  lsort -unique $nets
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
    }
  }
  return $worst
}

dict for {port trunk} $trunks {
  foreach inst [lreverse [dict get $trunk cells]] {
    set net [[$inst findITerm X] getNet]
    foreach cell [lrange $trunk_cells 1 end] {
      if {[worst_load_slew $net] <= $trunk_max_slew} break
      replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $cell
      estimate_parasitics -placement
    }
  }
}
detailed_placement
estimate_parasitics -placement

# PROTECTION AND REPORT
dict for {port trunk} $trunks {
  set port_net [[$block findBTerm $port] getNet]
  set nets [trunk_nets [dict get $trunk cells] $port_net]
  set worst 0.0
  foreach net $nets {
    $net setSigType CLOCK
    set_dont_touch [$net getName]
    set worst [expr {max($worst, [worst_load_slew $net])}]
  }
  set sizes {}
  foreach inst [dict get $trunk cells] {
    dict incr sizes [[$inst getMaster] getName]
    set_dont_touch [$inst getName]
  }
  puts [format "clock trunk %s: %d root mux inputs, %.0f um, %d repair buffers removed, cells %s, worst slew %.3f ns at the slow corner" \
    $port [dict get $trunk sinks] [dict get $trunk length] [dict get $trunk removed] \
    [expr {[dict size $sizes] ? $sizes : "none"}] $worst]
  if {$worst > $trunk_max_slew} {
    error "clock trunk $port: slew $worst ns over the aim of $trunk_max_slew ns"
  }
}
