set design $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# OUTLINE
# The core is frozen with the RTL.
set outline [format "%.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
set frozen [format "%.2f x %.2f um" $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
if {$outline ne $frozen} {
  fail "core $outline, frozen outline $frozen"
} else {
  pass "core $outline, the frozen outline"
}

# UTILIZATION
# Only the floorplan is held to the starting utilization, since repair adds cells later.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
set text [format "utilization %.1f%% of a %.1f x %.1f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {$stage eq "floorplan" && abs($utilization - $target) > 1.0} {
  fail "$text, target $target%"
} else {
  pass $text
}

# MACROS
# Pins sit on the bottom edge of every SRAM in R0, so R0 and MY face them south
# and MX and R180 face them north. A turn by 90 degrees would lay the Metal4
# supply pins along the Metal5 straps.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
if {[llength $macros] != 3} {
  fail "[llength $macros] macros, 3 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "$name is turned ($orient)"
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  if {$orient in {R0 MY}} {
    set side south
    set room [expr {[$box yMin] - [$core yMin]}]
  } else {
    set side north
    set room [expr {[$core yMax] - [$box yMax]}]
  }
  if {$room < 2 * $halo} {
    fail "$name has its pins on the $side edge against the core boundary"
  } else {
    pass "$name $orient, pins face $side, [format %.0f [um $room]] um from the core edge"
  }
}

# KEEP-OUTS
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set crossed 0
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keep_out]} {
      incr crossed
    }
  }
  if {$crossed} {
    fail "[$inst getName] has $crossed rows inside its $::env(MACRO_HALO) um halo"
  } else {
    pass "[$inst getName] keeps a $::env(MACRO_HALO) um halo free of rows"
  }
}

# PINS
set off_edge 0
set bad_layer 0
set signal_layers [lmap layer [split $::env(SIGNAL_LAYERS) -] {[$tech findLayer $layer] getRoutingLevel}]
lassign $signal_layers lowest highest
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape yMax] != [$die yMax]} {
        incr off_edge
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        incr bad_layer
      }
    }
  }
}
if {$off_edge} {
  fail "$off_edge signal pins off the north edge"
} else {
  pass "every signal pin on the north edge"
}
if {$bad_layer} {
  fail "$bad_layer signal pins outside $::env(SIGNAL_LAYERS)"
}

# ROUTING LAYERS
if {$highest > 5 || $lowest < 1} {
  fail "signal layers $::env(SIGNAL_LAYERS) reach beyond Metal1 to Metal5"
}
if {[file extension $design] eq ".odb"} {
  set min_level [$block getMinRoutingLayer]
  set max_level [$block getMaxRoutingLayer]
  if {$min_level != $lowest || $max_level != $highest} {
    fail "database routes signals on levels $min_level to $max_level, not $::env(SIGNAL_LAYERS)"
  } else {
    pass "signals routed on $::env(SIGNAL_LAYERS)"
  }
}

# SCAN CHAINS
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_df} $master_name]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops without scan"
}
# Repair may put buffers or inverters anywhere along a chain, so each link is
# followed through them to the next scan input or to the scan output port.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set stitched 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "chain $chain has no scan input"
      continue
    }
    set out "port:scan_out\[$chain\]"
    set next [scan_successors [$bterm getNet]]
    set length 0
    set last ""
    while {$out ni $next && $length <= $scan_flops} {
      set flops [lsearch -all -inline -not -glob $next port:*]
      if {[llength $flops] != 1} {
        break
      }
      set last [lindex $flops 0]
      incr length
      set q [[$last findITerm Q] getNet]
      set next [expr {$q eq "NULL" ? {} : [scan_successors $q]}]
    }
    if {$out ni $next} {
      fail "chain $chain breaks after $length flops"
    } elseif {[regexp {(^|[./])meta\M} [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
      pass "chain $chain stitched through $length flops"
      incr stitched $length
    }
  }
  if {$stitched != $scan_flops} {
    fail "chains hold $stitched of $scan_flops scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $design"
  exit 1
}
puts "check_floorplan: $design passes"
