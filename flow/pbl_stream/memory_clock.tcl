# SRAMS AND THEIR PORT REGISTERS
# The port registers are the flops of an SRAM's wrapper: the request
# registers on its inputs and the read data registers on DOUT.
proc memory_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_register_clock_pins {macro} {
  set wrapper [file dirname [$macro getName]]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$wrapper/*" [$inst getName]] && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc memory_clock_iterms {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# DETACH BEFORE THE TREE
# Returns each macro with its clock net, so that the tap can be searched on
# the tree that replaces that net.
proc detach_memory_clocks {} {
  set detached {}
  foreach macro [memory_instances] {
    set net ""
    foreach iterm [memory_clock_iterms $macro] {
      set net [[$iterm getNet] getName]
      $iterm disconnect
    }
    lappend detached [list [$macro getName] $net]
    puts "memory clock: [$macro getName] off $net"
  }
  return $detached
}

# CLOCK TREE NETS
# Every net of the tree below a root net, with the pin that drives it. Only
# buffers of the tree are followed, so every net found carries the clock in
# phase.
proc clock_tree_nets {root_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]
          || [string match {*_clock_tap} [$inst getName]]} {
        continue
      }
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $found
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# EARLY TAP
# Each macro gets one buffer of its own, placed beside the tree cell that it
# taps, so that the long wire to the macro loads no other sink. The tap is the
# tree net whose buffer puts the macro closest to the lead ahead of the mean
# of its port registers at the slow corner.
proc try_memory_tap {macro tap_net location} {
  set block [ord::get_db_block]
  set name [file dirname [$macro getName]]_clock_tap
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_TAP_BUFFER)] $name]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $net
  foreach iterm [memory_clock_iterms $macro] {
    $iterm connect $net
  }
  estimate_parasitics -placement
  return $buffer
}

proc undo_memory_tap {macro buffer} {
  set net [[$buffer findITerm X] getNet]
  foreach iterm [memory_clock_iterms $macro] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc attach_memory_clocks {detached lead} {
  foreach entry $detached {
    lassign $entry macro_name root_name
    set macro [[ord::get_db_block] findInst $macro_name]
    set registers [port_register_clock_pins $macro]
    set target [expr {[mean_arrival $registers slow] - $lead}]
    set clock_pin [lindex [memory_clock_iterms $macro] 0]
    set clock_pin_name "$macro_name/[[$clock_pin getMTerm] getName]"

    # Candidates are ranked by the arrival at the tap against a first guess
    # of the buffer and its wire, and the best few are built and timed.
    set tap_delay 0.2
    set ranked {}
    foreach candidate [clock_tree_nets $root_name] {
      lassign $candidate net driver
      set early [expr {$target - [clock_arrival [get_pins $driver] slow]}]
      if {$early > 0.0} {
        lappend ranked [list [expr {abs($early - $tap_delay)}] $net $driver]
      }
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
      lassign $candidate -> net driver
      lassign [iterm_location [[ord::get_db_block] findITerm $driver]] x y
      set location [list [expr {$x + 2.0}] $y]
      set buffer [try_memory_tap $macro $net $location]
      set error [expr {abs([clock_arrival [get_pins $clock_pin_name] slow] - $target)}]
      undo_memory_tap $macro $buffer
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $driver $location]
      }
    }
    if {$best eq ""} {
      error "memory clock: no tap for $macro_name ahead of [format %.3f $target] ns"
    }

    lassign $best error net driver location
    set buffer [try_memory_tap $macro $net $location]
    set_dont_touch [list [$buffer getName] [[[$buffer findITerm X] getNet] getName]]
    puts [format "memory clock: %s tapped after %s, %.3f ns off the aim" $macro_name $driver $error]
  }
}

# LEAD AND HOLD REPORT
proc report_memory_clocks {} {
  foreach macro [memory_instances] {
    set registers [port_register_clock_pins $macro]
    set clock_pin "[$macro getName]/[[[lindex [memory_clock_iterms $macro] 0] getMTerm] getName]"
    set line [format "memory clock: %-28s" [$macro getName]]
    foreach corner {slow fast} {
      set macro_arrival [clock_arrival [get_pins $clock_pin] $corner]
      set register_arrival [mean_arrival $registers $corner]
      set worst_hold 1e9
      foreach pin [get_pins [$macro getName]/*] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner] 0]
        if {$path ne ""} {
          set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
        }
      }
      append line [format "  %s: macro %.3f ns, registers %.3f ns, lead %.3f ns, input hold %.3f ns" \
        $corner $macro_arrival $register_arrival [expr {$register_arrival - $macro_arrival}] $worst_hold]
    }
    puts $line
  }
}
