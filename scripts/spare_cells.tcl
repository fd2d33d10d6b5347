set design $::env(SPARE_DESIGN)
set reach $::env(SPARE_REACH)
set failures 0

proc fail {text} {
  global failures
  if {$failures < 40} {
    puts "FAIL $text"
  }
  incr failures
}

# DESIGN
# A database keeps dont_touch, a DEF does not.
if {[file extension $design] eq ".odb"} {
  read_db $design
  set keeps_flags 1
} else {
  foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
  }
  read_def $design
  set keeps_flags 0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {inst} {
  [$inst getMaster] getName
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_tied {iterm} {
  set driver [driver_of [$iterm getNet]]
  expr {$driver ne "NULL" && [regexp {^sg13g2_tie(lo|hi)$} [master_of [$driver getInst]]]}
}

# SPARES
# A spare is named spare_GROUP_ROLE. Each group must hold the whole mix.
set mix {
  {^sg13g2_inv_}      2 inverters
  {^sg13g2_nand2_}    2 NAND2
  {^sg13g2_nor2_}     2 NOR2
  {^sg13g2_a21oi_}    1 AOI21
  {^sg13g2_o21ai_}    1 OAI21
  {^sg13g2_mux2_}     1 MUX2
  {^sg13g2_buf_}      1 buffer
  {^sg13g2_sdf}       1 {scan flop}
}
set groups [dict create]
set by_master [dict create]
set spares 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} continue
  incr placed
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  dict lappend groups $group $inst
  dict incr by_master [$master getName]
  incr spares
}

foreach group [dict keys $groups] {
  set masters [lmap inst [dict get $groups $group] {master_of $inst}]
  foreach {pattern count name} $mix {
    set found [llength [lsearch -all -regexp $masters $pattern]]
    if {$found < $count} {
      fail "group $group has $found $name of $count"
    }
  }
}

# CHAINS
# Every flop that a walk from the scan inputs reaches, through buffers, delay
# cells and inverters, and through a hardened block from its scan_in[k] pin to
# its scan_out[k] pin.
set chained [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
set visited [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} [master_of $inst]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    } elseif {$pin eq "SCD"} {
      dict set chained [$inst getName] 1
      lappend queue [[$inst findITerm Q] getNet]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      set out [$inst findITerm "scan_out\[$bit\]"]
      if {$out ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

# CLOCK AND SCAN ENABLE
# A clock is followed back through buffers, inverters and clock gates to a
# clock port or a clock root mux.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [expr {[string match -nocase *clk* $port] ? "port $port" : ""}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match *clk_mux* [$inst getName]]} {
      return "mux [$inst getName]"
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Repair may build the enable's tree of buffers and inverter pairs.
proc enable_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return [expr {$inverted ? "" : $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)} [master_of [$driver getInst]] -> kind]} {
      return ""
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# USE
# A spare is in use once its output drives logic. A flop's output counts only
# beyond its own chain, whose delay cells and buffers lead to the next scan
# input or a scan output.
proc scan_only {net} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
    set inst [$load getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [master_of $inst]] || ![scan_only [[$inst findITerm X] getNet]]} {
      return 0
    }
  }
  return 1
}

proc in_use {inst} {
  set flop [string match sg13g2_sdf* [master_of $inst]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [regexp {^sg13g2_tie} [master_of $inst]]} continue
    set net [$iterm getNet]
    if {$flop} {
      if {![scan_only $net]} {
        return 1
      }
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# EACH SPARE
# Spares in use keep their names, clock and chain, and leave their ties.
set roots [dict create]
set chained_spares 0
set spare_flops 0
set used [dict create]
set left [dict create]
foreach group [dict keys $groups] {
  foreach inst [dict get $groups $group] {
    set name [$inst getName]
    set master [master_of $inst]
    set active [in_use $inst]
    if {$active} {
      dict set used $name $master
    } elseif {![regexp {^sg13g2_tie} $master]} {
      dict incr left $master
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[string match sg13g2_sdf* $master]} {
      incr spare_flops
      foreach pin {D RESET_B} {
        if {!$active && ![is_tied [$inst findITerm $pin]]} {
          fail "$name/$pin is not tied"
        }
      }
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root eq ""} {
        fail "$name is on no clock"
      } else {
        dict incr roots $root
      }
      if {[enable_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        fail "$name/SCE is not on scan_en"
      }
      if {![dict exists $chained $name]} {
        fail "$name is on no chain"
      } else {
        incr chained_spares
      }
      continue
    }
    if {$keeps_flags && ![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {$active} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![is_tied $iterm]} {
        fail "$name/[[$iterm getMTerm] getName] is not tied"
      }
    }
  }
}

# REACH
# Each row is measured along its middle at every micron and at its ends,
# against the middle of each group's cells.
set centres {}
foreach group [dict keys $groups] {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
set centres [lsort -real -index 0 $centres]
set count [llength $centres]

set farthest 0.0
set farthest_at {}
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set start [expr {[$box xMin] / double($dbu)}]
  set end [expr {[$box xMax] / double($dbu)}]
  if {!$count} {
    set farthest Inf
    set farthest_at [list $start $y]
    break
  }
  set dy2 [lmap centre $centres {expr {([lindex $centre 1] - $y) ** 2}}]
  set xs [lmap centre $centres {lindex $centre 0}]
  set points {}
  for {set x $start} {$x < $end} {set x [expr {$x + 1.0}]} {
    lappend points $x
  }
  lappend points $end
  set index 0
  foreach x $points {
    while {$index < $count - 1 && [lindex $xs [expr {$index + 1}]] <= $x} {
      incr index
    }
    set best Inf
    for {set i $index} {$i >= 0} {incr i -1} {
      set dx [expr {$x - [lindex $xs $i]}]
      if {$dx * $dx >= $best} break
      set best [expr {min($best, $dx * $dx + [lindex $dy2 $i])}]
    }
    for {set i [expr {$index + 1}]} {$i < $count} {incr i} {
      set dx [expr {[lindex $xs $i] - $x}]
      if {$dx * $dx >= $best} break
      set best [expr {min($best, $dx * $dx + [lindex $dy2 $i])}]
    }
    if {$best > $farthest * $farthest} {
      set farthest [expr {sqrt($best)}]
      set farthest_at [list $x $y]
    }
  }
}

# REPORT
puts "spare groups: $count"
foreach master [lsort [dict keys $by_master]] {
  puts [format "spare %-18s %5d" $master [dict get $by_master $master]]
}
set ties 0
dict for {master count} $by_master {
  if {[string match sg13g2_tie* $master]} {
    incr ties $count
  }
}
puts [format "spare cells: %d of %d placed cells (%.2f%%), %d without the ties (%.2f%%)" $spares $placed \
  [expr {$placed ? 100.0 * $spares / $placed : 0}] [expr {$spares - $ties}] [expr {$placed ? 100.0 * ($spares - $ties) / $placed : 0}]]
puts "spare flops: $spare_flops, on chains: $chained_spares"
foreach root [lsort [dict keys $roots]] {
  puts "spare flops on $root: [dict get $roots $root]"
}
puts "spare cells in use: [dict size $used]"
foreach name [lsort -dictionary [dict keys $used]] {
  puts [format "spare in use %-22s %s" $name [dict get $used $name]]
}
foreach master [lsort [dict keys $left]] {
  puts [format "spare left %-18s %5d" $master [dict get $left $master]]
}
if {!$keeps_flags} {
  puts "dont_touch not checked: a DEF does not carry it"
}
puts [format "farthest row point: %.1f um from a group at (%.1f %.1f), %d rows, limit %.1f um" \
  $farthest {*}$farthest_at $row_count $reach]
if {$farthest > $reach} {
  fail [format "row point (%.1f %.1f) is %.1f um from the nearest spare group, over %.1f um" {*}$farthest_at $farthest $reach]
}

if {$failures} {
  puts "SPARE CELLS FAIL: $failures failures in $design"
  exit 1
}
puts "SPARE CELLS PASS: $design"
