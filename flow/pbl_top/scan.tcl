# SCAN FLOPS
proc scan_twin {master_name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> q_only size]} {
    return sg13g2_sdfrbp${q_only}_$size
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The scan twin has two more pins, which dbInst swapMaster refuses, so each flop
# is rebuilt as a new instance on the same nets and takes the old name.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_flop findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# PARTITION CHAIN OUTPUTS
# The RTL leaves the partitions' scan outputs open and ties the top's low. Each
# partition chain k.j comes out on scan_out[4k+j] through the buffer that
# synthesis put at the port.
proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The chain's last net takes the place of the tie behind the port buffer, or
# drives the port itself where no buffer stands there.
proc connect_scan_out {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set driver [port_driver $bterm]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

proc connect_partition_chains {} {
  set block [ord::get_db_block]
  foreach stream {0 1 2 3} {
    set partition [$block findInst u_stream$stream]
    for {set bit 0} {$bit < 4} {incr bit} {
      set pin [$partition findITerm "scan_out\[$bit\]"]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "u_stream${stream}_scan_out_$bit"]
        $pin connect $net
      }
      connect_scan_out [expr {4 * $stream + $bit}] $net
    }
  }
  remove_dead_cells
}

# Ties and buffers left without loads once the scan outputs are rewired. A
# dont_touch cell, such as a spare buffer, stays.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf_|tielo|tiehi)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set outputs {}
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
          set used [expr {$used || [has_loads [$iterm getNet]]}]
        }
      }
      if {$used} continue
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan: $removed cells without loads removed"
}

# CLOCK DOMAINS
# A flop's domain is the root mux that its clock comes from, through buffers,
# inverters and clock gates. The inverters on the way give its edge.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no driving cell"
    }
    set name [string map {\\ {}} [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[regexp {^u_(core|lane[0-3])_clk_mux\.u_cell$} $name -> domain]} {
      return [list $domain [expr {$inversions % 2 ? "fall" : "rise"}]]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "clock of [$inst getName] passes $name ($master), which is neither buffer, inverter, gate nor root mux"
    }
  }
  error "clock of [$inst getName] is deeper than 32 cells"
}

# CHAIN ORDER
# Flops are ordered along a Hilbert curve over the die, which keeps each
# stretch of a chain within one patch of cells. The curve starts in the
# north-west corner, where the scan ports are.
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {flops} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set order 16
  set scale [expr {((1 << $order) - 1) / double($span)}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {int((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
    set y [expr {int(([$die yMax] - ([$box yMin] + [$box yMax]) / 2) * $scale)}]
    lappend keyed [list [hilbert_index $order $x $y] $inst]
  }
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

# A synchronizer's first stage is moved right ahead of its second, so that its
# output reaches that flop alone, on both the data and the scan input.
proc is_first_stage {inst} {
  regexp {(^|/)meta(\[[0-9]+\])?\$} [string map {\\ {}} [$inst getName]]
}

proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pair_synchronizers {order} {
  set second_stages {}
  foreach inst $order {
    if {[is_first_stage $inst]} {
      set second [next_stage $inst]
      if {$second ne "NULL" && $second in $order && ![is_first_stage $second]} {
        dict set second_stages $inst $second
      }
    }
  }
  set moved [dict values $second_stages]
  set paired {}
  foreach inst $order {
    if {$inst in $moved} continue
    lappend paired $inst
    if {[dict exists $second_stages $inst]} {
      lappend paired [dict get $second_stages $inst]
    }
  }
  return $paired
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc stitch_chain {index members} {
  set tail [lindex $members end]
  if {[is_first_stage $tail]} {
    error "chain $index would end on the synchronizer stage [$tail getName]"
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }
  connect_scan_out $index $previous
  puts [format "scan: chain %d has %d flops, %s to %s" $index [llength $members] \
    [[lindex $members 0] getName] [$tail getName]]
}

# CHAINS
# Lane k shifts on chain 16+k, falling-edge flops first so that no lockup latch
# is needed, and the top's core_clk flops make chains 20 and 21.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [clock_source $inst] domain edge
    dict lappend domains $domain,$edge $inst
  }
  foreach key [lsort [dict keys $domains]] {
    puts "scan: [llength [dict get $domains $key]] flops on $key"
  }

  foreach lane {0 1 2 3} {
    set members {}
    foreach edge {fall rise} {
      if {[dict exists $domains lane$lane,$edge]} {
        lappend members {*}[pair_synchronizers [curve_order [dict get $domains lane$lane,$edge]]]
      }
    }
    stitch_chain [expr {16 + $lane}] $members
  }

  if {[dict exists $domains core,fall]} {
    error "core_clk domain has falling-edge flops, which its chains do not provide for"
  }
  set order [pair_synchronizers [curve_order [dict get $domains core,rise]]]
  set half [expr {[llength $order] / 2}]
  if {[is_first_stage [lindex $order [expr {$half - 1}]]]} {
    incr half
  }
  stitch_chain 20 [lrange $order 0 [expr {$half - 1}]]
  stitch_chain 21 [lrange $order $half end]
  remove_dead_cells
}
