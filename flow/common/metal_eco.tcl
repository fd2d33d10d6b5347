# CHANGES ON METAL ALONE
# An edit reconnects cells of a routed database and never adds, removes,
# resizes or moves one. Every net whose pins change loses its wire and is
# listed for the router.
set ::eco_touched [dict create]
set ::eco_used {}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Names in the database escape their brackets.
proc eco_plain {name} {
  string map {\\ {}} $name
}

proc eco_inst {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is missing"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc eco_net {name driver master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  set iterm [eco_driver $net]
  if {$iterm eq "NULL" || [eco_plain [[$iterm getInst] getName]] ne $driver || [[[$iterm getInst] getMaster] getName] ne $master} {
    error "eco: net $name is not driven by $driver ($master)"
  }
  return $net
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

# SPARES
# A spare is unused while every input is on a tie cell and its output drives
# nothing, or for the flop, nothing but the next scan input.
proc eco_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [eco_driver $net]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Hold repair may put delay cells into a chain.
proc eco_scan_only {net} {
  if {[llength [$net getBTerms]] && ![string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} continue
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || ![eco_scan_only [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}

proc eco_unused {inst} {
  set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin in {CLK SCE SCD}} continue
      if {![eco_tied $iterm]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {!$flop && [llength [[$iterm getNet] getITerms]] > 1 || $flop && ![eco_scan_only [$iterm getNet]]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_spare {group role} {
  set name spare_${group}_$role
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name is missing"
  }
  if {![eco_unused $inst]} {
    error "eco: spare $name is in use already"
  }
  lappend ::eco_used $inst
  return $inst
}

proc eco_nearest_group {inst} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance Inf
  foreach spare [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_flop$} [$spare getName] -> group]} continue
    lassign [$spare getLocation] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare group"
  }
  puts [format "eco: spare group %s is %.1f um from %s" $best [expr {$best_distance / 1000.0}] [$inst getName]]
  return $best
}

# RESET
# A reset net of the given cells, fed from the reset port through buffers,
# with room under the kit's fanout limit of 8, whose driver is nearest the
# flop.
proc eco_from_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc eco_reset_net {flop pattern port} {
  lassign [$flop getLocation] x y
  set best NULL
  set best_distance Inf
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getITerms]] > 8 || ![eco_from_port $net $port]} continue
    lassign [[[eco_driver $net] getInst] getLocation] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no reset net of $pattern with room for one more load"
  }
  return $best
}

# EDIT
proc eco_connect {inst args} {
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set from [$iterm getNet]
    eco_touch $from
    eco_touch $net
    set held {}
    foreach each [list $from $net] {
      if {$each ne "NULL" && [$each isDoNotTouch]} {
        $each setDoNotTouch 0
        lappend held $each
      }
    }
    if {$from ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    foreach each $held {
      $each setDoNotTouch 1
    }
  }
  $inst setDoNotTouch $keep
}

proc eco_finish_edit {stage} {
  file mkdir $::env(BUILD_DIR)/eco
  set out [open $::env(BUILD_DIR)/eco/changed_nets.txt w]
  foreach name [lsort [dict keys $::eco_touched]] {
    set net [dict get $::eco_touched $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out $name
  }
  close $out
  set out [open $::env(BUILD_DIR)/eco/spares_used.txt w]
  foreach inst $::eco_used {
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  close $out
  puts "eco: [dict size $::eco_touched] nets changed, [llength $::eco_used] spares used"
  save_stage $stage
  write_verilog $::env(BUILD_DIR)/$stage.v
}
