# ROUTED DESIGN REPAIR
# One round on the routed database: design repair on the extracted wires, the
# new and resized cells legalized, and the nets of every cell that changed or
# moved routed again. Returns the number of nets routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc repair_routed_design {margin bottom_layer top_layer} {
  set block [ord::get_db_block]
  puts "routed repair: [sta::max_slew_violation_count] pins over their transition limit on extracted wires"
  set before [cell_states]
  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin
  detailed_placement
  set after [cell_states]

  set touched [dict create]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    puts "routed repair: no cell changed"
    return 0
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  puts "routed repair: [dict size $touched] nets routed again"
  return [dict size $touched]
}
