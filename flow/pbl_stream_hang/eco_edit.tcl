source $::env(FLOW_COMMON)/stage.tcl
source $::env(START_FLOW)/corners.tcl
source $::env(START_FLOW)/scan.tcl
read_corner_libraries {slow fast}
read_db $::env(ECO_START_DB)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_BUILD)
set reports $out/eco
file mkdir $reports

# NETS AND PLACES
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance_to {point x y} {
  expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no connected input"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_point {net} {
  set driver [driver_inst $net]
  if {$driver ne ""} {
    return [center $driver]
  }
  foreach bterm [$net getBTerms] {
    return [center $bterm]
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc unique_name {base} {
  set name $base
  set serial 0
  while {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    set name ${base}_[incr serial]
  }
  return $name
}

# Nets whose pins change lose their old routes in the routing stage.
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A cell made by the stage itself starts where it is told, and takes a role
# that the later steps read.
proc make_cell {base master point role} {
  set inst [odb::dbInst_create $::block $master [unique_name $base]]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend ::new_cells [list $inst $role]
  dict set ::is_new [$inst getName] $role
  return $inst
}

# Every other cell is locked, so that only the cells given take free sites.
proc legalize {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set saved_status [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $movable [$inst getName]]} {
      dict set saved_status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  dict for {name status} $saved_status {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# FILL
remove_fillers

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# EDITS
# The patch makes its cells and nets at once. Its connections to old nets wait
# until the new cells stand, because each is made to the nearest of the old
# nets that carry the same function.
set new_cells {}
set is_new [dict create]
set unit_of [dict create]
set picks {}
set tie_picks {}
set clock_picks {}
set touched [dict create]

proc eco_add_cell {name master role unit} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot make $name of $master"
  }
  lappend ::new_cells [list $inst $role]
  dict set ::is_new $name $role
  dict set ::unit_of $name $unit
}

proc eco_add_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "net $name already exists"
  }
}

proc eco_connect_net {name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  connect_pin $name $pin $net
}

proc eco_connect_port {name pin port} {
  connect_pin $name $pin [port_net $port]
}

proc eco_connect_nearest {name pin candidates} {
  lappend ::picks [list $name $pin $candidates]
}

proc eco_connect_tie {name pin master candidates} {
  lappend ::tie_picks [list $name $pin $master $candidates]
}

proc eco_connect_clock {name pin leaves} {
  lappend ::clock_picks [list $name $pin $leaves]
}

proc eco_remove_cell {name} {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    touch $net
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

source $::env(ECO_EDITS)

# PLACEMENT TARGETS
# Each new cell starts at the mean of the cells it connects to, found by
# repeated averaging over the new cells. A new cell is drawn only to new cells
# of its own unit, so that the wires between units, such as the hang value
# from the register block, are the long ones. Port buffers and the registers
# that they feed start at their pins, beside the released port registers.
set fixed [dict create]
set links [dict create]
set far_links [dict create]
foreach entry $new_cells {
  lassign $entry inst role
  set name [$inst getName]
  dict set fixed $name {}
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} continue
      if {![dict exists $is_new $other_name]} {
        dict lappend fixed $name [center [$other getInst]]
      } elseif {[dict get $unit_of $name] eq [dict get $unit_of $other_name] || "-" in [list [dict get $unit_of $name] [dict get $unit_of $other_name]]} {
        dict lappend links $name $other_name
      } else {
        dict lappend far_links $name $other_name
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend fixed $name [center $bterm]
    }
  }
}

# Resets and signals with many carriers say little about place.
foreach pick $picks {
  lassign $pick name pin candidates
  if {$pin eq "RESET_B" || [llength $candidates] > 8} continue
  set point [driver_point [$block findNet [lindex $candidates 0]]]
  if {$point ne ""} {
    dict lappend fixed $name $point
  }
}

set pinned [dict create]
foreach entry $new_cells {
  lassign $entry inst role
  if {$role ne "port_buffer"} continue
  set pin_point [lindex [dict get $fixed [$inst getName]] 0]
  dict set pinned [$inst getName] $pin_point
  foreach load [[[output_iterm $inst] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict set pinned [[$load getInst] getName] $pin_point
    }
  }
}

set core [$block getCoreArea]
set position [dict create]
foreach entry $new_cells {
  set name [[lindex $entry 0] getName]
  set points [dict get $fixed $name]
  if {[llength $points] == 0} {
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]]
  }
  dict set position $name [mean_point $points]
}
for {set round 0} {$round < 50} {incr round} {
  foreach entry $new_cells {
    set name [[lindex $entry 0] getName]
    if {[dict exists $pinned $name]} {
      dict set position $name [dict get $pinned $name]
      continue
    }
    set points [dict get $fixed $name]
    set others [dict get $links $name]
    if {[llength $points] + [llength $others] == 0 && [dict exists $far_links $name]} {
      set others [dict get $far_links $name]
    }
    foreach other $others {
      lappend points [dict get $position $other]
    }
    if {[llength $points] > 0} {
      dict set position $name [mean_point $points]
    }
  }
}

foreach entry $new_cells {
  set inst [lindex $entry 0]
  set master [$inst getMaster]
  lassign [dict get $position [$inst getName]] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register takes the nearest leaf of its own clock that has fewer than
# 8 sinks and lies within reach. Where none does, a leaf buffer like the
# nearest leaf's joins that leaf's parent net, so that the new leaf stands at
# the same depth of the tree, and it moves to the middle of its sinks.
set leaf_reach [expr {100 * $dbu}]
set added_leaves [dict create]
set leaf_sinks [dict create]
foreach pick $clock_picks {
  lassign $pick name pin leaves
  lassign [center [find_inst $name]] x y
  set clock [lindex $leaves 0]
  set own_leaves [expr {[dict exists $added_leaves $clock] ? [dict get $added_leaves $clock] : {}}]
  set best ""
  foreach leaf [concat $leaves $own_leaves] {
    set net [$block findNet $leaf]
    if {[load_count $net] >= 8} continue
    set distance [distance_to [driver_point $net] $x $y]
    if {$distance <= $leaf_reach && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set nearest ""
    foreach leaf $leaves {
      set driver [driver_inst [$block findNet $leaf]]
      if {[load_count [[input_iterm $driver] getNet]] >= 8} continue
      set distance [distance_to [center $driver] $x $y]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "no clock leaf or parent with room for $name"
    }
    set buffer [make_cell eco_clkbuf_leaf [$nearest getMaster] [[find_inst $name] getLocation] clock_buffer]
    set best [odb::dbNet_create $block [unique_name eco_clknet_leaf]]
    $best setSigType CLOCK
    set parent [[input_iterm $nearest] getNet]
    [$buffer findITerm [[[input_iterm $nearest] getMTerm] getName]] connect $parent
    [$buffer findITerm [[[output_iterm $nearest] getMTerm] getName]] connect $best
    touch $parent
    dict lappend added_leaves $clock [$best getName]
    puts "eco: leaf [$best getName] added beside [$nearest getName] for $name"
  }
  connect_pin $name $pin $best
  dict lappend leaf_sinks [$best getName] $name
}

foreach entry $new_cells {
  lassign $entry buffer role
  if {$role ne "clock_buffer"} continue
  set sinks [dict get $leaf_sinks [[[output_iterm $buffer] getNet] getName]]
  lassign [mean_point [lmap sink $sinks {center [find_inst $sink]}]] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
}

# LEGALIZATION
legalize [lmap entry $new_cells {lindex $entry 0}]

# OLD NETS FOR NEW LOADS
# Of the carriers of a function, the one whose driver is nearest is taken,
# unless it already has the kit's fanout limit of 8.
proc nearest_net {inst candidates} {
  lassign [center $inst] x y
  set best ""
  foreach name $candidates {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "no carrier net $name"
    }
    set point [driver_point $net]
    if {$point eq ""} continue
    set key [list [expr {[load_count $net] >= 8}] [distance_to $point $x $y]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "no carrier for [$inst getName]"
  }
  return [list $best {*}$best_key]
}

# Where every carrier is at the limit, the gate that drives the first one is
# cloned on the same inputs, and the clone takes the new loads. A register, or
# a gate whose inputs are at the limit too, is left over it for repair.
proc clone_driver {net} {
  set driver [driver_inst $net]
  if {$driver eq "" || [string match sg13g2_sdf* [[$driver getMaster] getName]]} {
    return ""
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {[load_count [$iterm getNet]] >= 8} {
        return ""
      }
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set clone [make_cell eco_clone [$driver getMaster] [$driver getLocation] late]
  foreach {pin input} $inputs {
    [$clone findITerm $pin] connect $input
    touch $input
  }
  set output [odb::dbNet_create $::block [unique_name eco_clone_net]]
  [$clone findITerm [[[output_iterm $driver] getMTerm] getName]] connect $output
  dict lappend ::clones [$net getName] $output
  return $output
}

set clones [dict create]
set connections {}
set over_limit 0
foreach pick $picks {
  lassign $pick name pin candidates
  set inst [find_inst $name]
  lassign [nearest_net $inst $candidates] net full distance
  if {$full} {
    set root [lindex $candidates 0]
    set spare ""
    if {[dict exists $clones $root]} {
      foreach clone_net [dict get $clones $root] {
        if {[load_count $clone_net] < 8} {
          set spare $clone_net
        }
      }
    }
    if {$spare eq ""} {
      set spare [clone_driver [$block findNet $root]]
    }
    if {$spare ne ""} {
      set net $spare
      set full 0
      set distance [distance_to [driver_point $net] {*}[center $inst]]
    }
  }
  connect_pin $name $pin $net
  incr over_limit $full
  lappend connections [list [format %.1f [expr {$distance / $dbu}]] $name $pin [$net getName] [load_count $net]]
}

# TIES
# A constant input takes the nearest tie net with room within reach, else a
# tie cell of its own beside it, shared by up to 8 new loads.
set tie_reach [expr {50 * $dbu}]
set new_ties [dict create]
foreach pick $tie_picks {
  lassign $pick name pin master candidates
  set inst [find_inst $name]
  lassign [center $inst] x y
  set own_ties [expr {[dict exists $new_ties $master] ? [dict get $new_ties $master] : {}}]
  set best ""
  foreach net [concat [lmap candidate $candidates {$block findNet $candidate}] $own_ties] {
    if {[load_count $net] >= 8} continue
    set distance [distance_to [driver_point $net] $x $y]
    if {$distance <= $tie_reach && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set tie [make_cell eco_tie [$db findMaster $master] [$inst getLocation] late]
    set best [odb::dbNet_create $block [unique_name eco_tie_net]]
    [output_iterm $tie] connect $best
    dict lappend new_ties $master $best
    set best_distance 0
  }
  connect_pin $name $pin $best
  lappend connections [list [format %.1f [expr {$best_distance / $dbu}]] $name $pin [$best getName] [load_count $best]]
}

set late_cells [lmap entry $new_cells {expr {[lindex $entry 1] eq "late" ? [lindex $entry 0] : [continue]}}]
if {[llength $late_cells] > 0} {
  legalize $late_cells
}
set connections [lsort -real -decreasing -index 0 $connections]
puts "eco: [llength $connections] connections to old nets, longest [lindex $connections 0 0] um from its driver, $over_limit over the fanout limit"

# SCAN CHAINS
# A chain is read back from its scan output through the SCD pins, past the
# buffers that hold repair put on the shift path.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set members {}
  while {$net ne "NULL" && [set inst [driver_inst $net]] ne ""} {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend members $inst
      set net [[$inst findITerm SCD] getNet]
    } else {
      set net [[input_iterm $inst] getNet]
    }
  }
  if {$net eq "NULL" || "scan_in\[$chain\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    error "chain $chain does not reach scan_in\[$chain\]"
  }
  return [lreverse $members]
}

set chain_of [dict create]
set lengths_before {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set members [trace_chain $chain]
  lappend lengths_before [llength $members]
  foreach inst $members {
    dict set chain_of [$inst getName] $chain
  }
}

# A new flop goes in ahead of the nearest chain flop whose scan enable net has
# room, so that no chain end changes.
set spliced {}
foreach entry $new_cells {
  lassign $entry inst role
  if {$role ne "register"} continue
  lassign [center $inst] x y
  set best ""
  dict for {name chain} $chain_of {
    set other [$block findInst $name]
    if {[load_count [[$other findITerm SCE] getNet]] >= 8} continue
    set distance [distance_to [center $other] $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  connect_pin [$inst getName] SCD [[$best findITerm SCD] getNet]
  connect_pin [$best getName] SCD [q_net $inst]
  connect_pin [$inst getName] SCE [[$best findITerm SCE] getNet]
  lappend spliced [list [$inst getName] [$best getName] [dict get $chain_of [$best getName]] [format %.1f [expr {$best_distance / $dbu}]]]
}

set lengths_after {}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set members [trace_chain $chain]
  lappend lengths_after [llength $members]
  incr chained [llength $members]
  if {![scan_chain_tail_ok [lindex $members end]]} {
    error "chain $chain ends on [[lindex $members end] getName]"
  }
}
set flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdf*]]
if {$chained != $flops} {
  error "$chained flops in the chains of $flops"
}
puts "eco: scan chains of $lengths_before flops are now $lengths_after"

# CHECKS
global_connect
set moved 0
set removed 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $record} {
    incr moved
    puts "eco: $name moved from $record"
  }
}
set added [llength $new_cells]
puts "eco: cells added $added, removed $removed, moved $moved"
check_placement
puts "eco: placement check passed"
check_constrained

# REPORTS
set report [open $reports/edit.txt w]
puts $report "cells added $added, removed $removed, moved $moved"
puts $report "scan chains before: $lengths_before"
puts $report "scan chains after: $lengths_after"
puts $report ""
puts $report "clock leaves (leaf, driver, sinks after the edit, new registers on it):"
foreach leaf [lsort [dict keys $leaf_sinks]] {
  set net [$block findNet $leaf]
  puts $report "  $leaf [[driver_inst $net] getName] [load_count $net] [llength [dict get $leaf_sinks $leaf]]"
}
puts $report ""
puts $report "connections to old nets (distance to the driver in um, cell, pin, net, loads after the edit):"
foreach line $connections {
  puts $report "  $line"
}
puts $report ""
puts $report "new flops in the chains (flop, next flop, chain, distance in um):"
foreach entry $spliced {
  puts $report "  $entry"
}
puts $report ""
puts $report "new cells (name, master, x, y in um):"
foreach entry $new_cells {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  puts $report "  [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $report

set touched_file [open $reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_file $name
  }
}
close $touched_file

if {$moved > 0} {
  error "$moved cells of the start moved"
}

# OUTPUTS
write_db $out/7_1_edit.odb
write_def $out/7_1_edit.def
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach master [get_lib_cells $pattern] {
    lappend fill_masters [get_name $master]
  }
}
write_verilog -remove_cells [lsort -unique $fill_masters] $out/7_1_edit.v

# EQUIVALENCE COPY
# The RTL ties the scan outputs low while the layout drives them from the
# chains, so the copy for the equivalence check leaves them out.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [lsort -unique $fill_masters] $out/7_1_edit_equiv.v
