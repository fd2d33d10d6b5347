proc scan_twin {master_name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> q_only size]} {
    return sg13g2_sdfrbp${q_only}_$size
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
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
    if {$twin eq ""} {
      continue
    }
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

# A synchronizer's first stage may go metastable, so it must not drive a scan output.
proc scan_chain_tail_ok {inst} {
  if {[regexp {(^|[./])meta\M} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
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

# Flops are ordered along a snake of horizontal bands and the snake is cut into
# equal chains, so every chain stays in one region of the core.
proc stitch_scan_chains {chain_count band_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]

    for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
      if {[scan_chain_tail_ok [lindex $members $tail]]} {
        break
      }
    }
    set end [lindex $members $tail]
    set members [concat [lreplace $members $tail $tail] [list $end]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [q_net $inst]
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $chain has [llength $members] flops, ends at [$end getName]"
  }
}
