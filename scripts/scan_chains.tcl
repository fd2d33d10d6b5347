set design $::env(CHAIN_DESIGN)
set report $::env(CHAIN_REPORT)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(CHAIN_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]

# BLOCK CHAINS
# A hardened block is a macro here, so each of its chains counts with the
# length that its own layout gave.
set block_chains [dict create]
if {[info exists ::env(CHAIN_BLOCK_REPORT)] && $::env(CHAIN_BLOCK_REPORT) ne ""} {
  set in [open $::env(CHAIN_BLOCK_REPORT)]
  while {[gets $in line] >= 0} {
    if {![regexp {^chain (\d+) (\d+) ([01])$} $line -> index length inverted]} {
      error "unreadable line in $::env(CHAIN_BLOCK_REPORT): $line"
    }
    dict set block_chains $index [list $length $inverted]
  }
  close $in
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Hold repair may put buffers, delay cells or inverter pairs on a chain, so a
# net is followed through them to the scan inputs that it reaches.
proc scan_loads {net inverted} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[scan_loads [output_net $inst] $inverted]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend found {*}[scan_loads [output_net $inst] [expr {!$inverted}]]
    } elseif {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend found [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inverted]
    }
  }
  return $found
}

proc term_name {term} {
  if {[catch {$term getInst} inst]} {
    return [$term getName]
  }
  return "[$inst getName]/[[$term getMTerm] getName]"
}

# CHAINS
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
if {[llength $inputs] != $::env(CHAIN_COUNT)} {
  fail "[llength $inputs] scan inputs, $::env(CHAIN_COUNT) chains expected"
}

set chained [dict create]
set lines {}
foreach entry $inputs {
  lassign $entry index bterm
  set net [$bterm getNet]
  set inverted 0
  set length 0
  while 1 {
    set next [scan_loads $net $inverted]
    if {![llength $next]} {
      fail "chain $index ends after $length flops without reaching scan_out\[$index\]"
      break
    }
    if {[llength $next] > 1} {
      fail "chain $index forks after $length flops: [lmap load $next {term_name [lindex $load 0]}]"
      break
    }
    lassign [lindex $next 0] term inverted
    if {[catch {$term getInst} inst]} {
      if {[$term getName] ne "scan_out\[$index\]"} {
        fail "chain $index ends at [$term getName]"
      }
      break
    }
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$term getMTerm] getName] -> inner
      if {![dict exists $block_chains $inner]} {
        fail "chain $index enters [$inst getName] at scan_in\[$inner\], whose length is not known"
        break
      }
      lassign [dict get $block_chains $inner] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      fail "chain $index loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $index
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  puts "chain $index: $length flops, inverted $inverted"
  lappend lines "chain $index $length $inverted"
}

# UNCHAINED FLOPS
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  }
}
puts "scan flops: $scan_flops, on chains: [dict size $chained]"

# REPORT
if {$failures} {
  puts "SCAN CHAINS FAIL: $failures failures in $design"
  exit 1
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts "SCAN CHAINS PASS: [llength $lines] chains written to $report"
