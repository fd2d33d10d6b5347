source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/scan.tcl
open_stage 3_pdn
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# PORT BUFFERS
# buffer_ports leaves out ports under case analysis, so the scan controls get
# their buffers here. Both change value between modes.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# Port buffers join the fence of the logic behind their pins. Left out, they are
# pushed outside it, away from both the pin and the flops they serve.
proc join_fence {fence patterns} {
  set block [ord::get_db_block]
  set group [$block findGroup $fence]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {![string match $pattern [$bterm getName]]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
      break
    }
  }
}

foreach lane {0 1 2 3} {
  join_fence lane$lane [list lane${lane}_frame lane${lane}_data*]
}
join_fence last_level {s_axis_* m_axis_*}
join_fence registers {reg_*}

# LANE PIN BUFFERS
# Each lane data pin's buffer stands at the start of its capture flops' row, so
# that the eight data paths of a lane are alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {![regexp {^lane[0-3]_(frame|data)} [$bterm getName]]} continue
  set buffer [lindex [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }] 0]
  set flop [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }] 0]
  $buffer setOrient [$flop getOrient]
  $buffer setLocation [[$block getCoreArea] xMin] [lindex [$flop getLocation] 1]
  $buffer setPlacementStatus FIRM
}

# BAND CROSSINGS
# The partitions block every signal layer and the channels are closed, so a net
# between the bands must run along the west strip. Left to repair, such a net
# keeps loads in both bands on one tree, whose buffers then climb the strip two
# or three times. Each net with loads in the far band gets two buffers instead,
# one at each end of the strip, so that those loads hang on a single two-pin net
# that repair buffers in a straight line down the strip. Loads in the last level
# hang likewise on one buffer at the end of its fence that faces the driver.
set core [$block getCoreArea]
set cluster_lly 1e9
set cluster_ury 0
set cluster_llx 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cluster_lly [expr {min($cluster_lly, [$box yMin])}]
  set cluster_ury [expr {max($cluster_ury, [$box yMax])}]
  set cluster_llx [expr {min($cluster_llx, [$box xMin])}]
}

proc band_of_point {y} {
  if {$y >= $::cluster_ury} {
    return north
  } elseif {$y <= $::cluster_lly} {
    return south
  }
  return middle
}

# A fenced cell takes its fence's band. Glue cells outside fences take the band of
# what drives them, through at most a few buffers and inverters, up to a port.
proc band_of_inst {inst {depth 0}} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "last_level"} {
    return east
  } elseif {$group ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    return [band_of_point [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$depth > 4} {
    return middle
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  if {[llength $inputs] != 1} {
    return middle
  }
  return [band_of_driver [lindex $inputs 0] [expr {$depth + 1}]]
}

proc band_of_driver {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [band_of_point [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [band_of_inst [$iterm getInst] $depth]
    }
  }
  return middle
}

# Crossing buffers stand in rows of the west strip next to the cluster's corners.
set slot_pitch 5.76
set slots_per_row [expr {int(($cluster_llx - [$core xMin]) / $dbu / $slot_pitch)}]
set slot_count [dict create north 0 south 0]
proc next_slot {band} {
  set index [dict get $::slot_count $band]
  dict incr ::slot_count $band
  set x [expr {[$::core xMin] / double($::dbu) + 0.96 + ($index % $::slots_per_row) * $::slot_pitch}]
  set row [expr {$index / $::slots_per_row}]
  if {$band eq "north"} {
    set y [expr {$::cluster_ury / double($::dbu) - ($row + 1) * 3.78}]
  } else {
    set y [expr {$::cluster_lly / double($::dbu) + $row * 3.78}]
  }
  list $x $y
}

set last_level [$block findGroup last_level]
set last_box [lindex [[$last_level getRegion] getBoundaries] 0]
set last_middle [expr {([$last_box xMin] + [$last_box xMax]) / 2.0 / $dbu}]
set last_entry [dict create \
  north [list $last_middle [expr {[$last_box yMax] / double($dbu) - 3.78}]] \
  south [list $last_middle [expr {[$last_box yMin] / double($dbu)}]]]

proc load_pins {names} {
  lmap name $names {get_pins [string map {\\ {}} $name]}
}

# insert_buffer gives the timer's instance for a single load pin and the
# database's otherwise.
proc buffer_loads {cell pins location name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net]
  if {[string match *_p_Instance $inst]} {
    set inst [sta::sta_to_db_inst $inst]
  }
  return $inst
}

# Clock nets are left to the clock tree.
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set cell [string map {\\ {}} [[$iterm getInst] getName]]
    if {$pin in {CLK core_clk} || [string match *_clk_inv.u_cell $cell] \
      || ([string match *_clk_mux.u_cell $cell] && $pin in {A0 A1})} {
      return 1
    }
  }
  return 0
}

set crossings 0
set crossing_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [is_clock_net $net]} continue
  set loads [dict create north {} south {} east {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set band [band_of_inst [$iterm getInst]]
    if {$band ne "middle" && ![[$iterm getInst] isDoNotTouch]} {
      dict lappend loads $band [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set near [band_of_driver $net]
  if {$near ni {north south}} continue

  set far [expr {$near eq "north" ? "south" : "north"}]
  set far_loads [dict get $loads $far]
  set east_loads [dict get $loads east]
  if {[llength $far_loads]} {
    set exit [buffer_loads sg13g2_buf_4 [load_pins $far_loads] [next_slot $far] cross_${far}]
    set entry [buffer_loads sg13g2_buf_4 [get_pins [$exit getName]/A] [next_slot $near] cross_${near}]
    lappend crossing_cells $exit $entry
    incr crossings
  }
  if {[llength $east_loads] && ([llength $far_loads] || [llength [dict get $loads $near]])} {
    set exit [buffer_loads sg13g2_buf_8 [load_pins $east_loads] [dict get $last_entry $near] cross_east]
    $last_level addInst $exit
    lappend crossing_cells $exit
    incr crossings
  }
}
puts "band crossings: $crossings nets split at the west strip or the last level"

# FENCE TAPS
# A wide net such as a band reset reaches hundreds of pins in several fences.
# Each fence other than the driver's that holds 16 or more of its loads gets a
# buffer of its own at its middle, so that repair builds a small tree inside
# each fence and the net between fences keeps a handful of pins.
set taps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [is_clock_net $net]} continue
  set driver_group NULL
  set fence_loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver_group [$inst getGroup]
    } elseif {[$iterm isInputSignal] && [$inst getGroup] ne "NULL" && ![$inst isDoNotTouch]} {
      dict lappend fence_loads [[$inst getGroup] getName] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  dict for {name pins} $fence_loads {
    set group [$block findGroup $name]
    if {[llength $pins] < 16 || $group eq $driver_group} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set middle [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu / 3.78) * 3.78}]]
    set tap [buffer_loads sg13g2_buf_8 [load_pins $pins] $middle tap_$name]
    $group addInst $tap
    lappend crossing_cells $tap
    incr taps
  }
}
puts "fence taps: $taps"

foreach inst $crossing_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The crossing and tap buffers are then freed for legalization, which moves them
# by a few sites at most. dont_touch keeps repair from taking them out.
foreach inst $crossing_cells {
  $inst setPlacementStatus PLACED
}

# KEPT CELL PAIRS
# A kept cell that drives nothing, such as the idle tie cell of a revision bit,
# is moved onto the kept cell of the same name up to the last dot that does, and
# legalization puts it beside that one. Moving the net between them is then a
# short change of metal.
if {[info exists ::env(KEEP_CELLS)] && $::env(KEEP_CELLS) ne ""} {
  set anchors [dict create]
  set idle {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    set name [string map {\\ {}} [$inst getName]]
    set kept 0
    foreach pattern $::env(KEEP_CELLS) {
      set kept [expr {$kept || [string match $pattern $name]}]
    }
    if {!$kept} continue
    set pair [string range $name 0 [string last . $name]]
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      dict set anchors $pair $inst
    } else {
      lappend idle $pair $inst
    }
  }
  foreach {pair inst} $idle {
    if {[dict exists $anchors $pair]} {
      $inst setLocation {*}[[dict get $anchors $pair] getLocation]
    }
  }
  puts "kept cell pairs: [expr {[llength $idle] / 2}] idle cells moved beside their pair"
}

# SPARE CELLS
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  source $::env(FLOW_COMMON)/spares.tcl
  add_spare_cells $::env(SPARE_REACH)
}

# SCAN CHAINS
stitch_scan_chains

# The lane and core chains bring loads to scan_in[16] to scan_in[21] only now,
# so their pins get buffers here, beside the pin. dont_touch keeps repair from
# taking them out again.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMax] / double($dbu) - 3.78}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
  if {[string match *_p_Instance $buffer]} {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  set_dont_touch [$buffer getName]
}
save_stage 4_global_place

# Repair buffers join no fence, so legalization would push every buffer that
# repair put inside a fence out to its edge, far from the cells it drives. A new
# cell that lies within a fence and drives one of the fence's cells joins it.
proc join_repair_cells {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set group [lindex [$region getGroups] 0]
      set serves 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[[$load getInst] getGroup] eq $group} {
            set serves 1
          }
        }
      }
      if {$serves} {
        $group addInst $inst
        incr joined
      }
      break
    }
  }
  puts "join_repair_cells: $joined cells joined their fences"
}

# DESIGN RULES
estimate_parasitics -placement
repair_design -case_ports
if {[info exists ::env(MAX_DATA_TRANSITION_NS)] && $::env(MAX_DATA_TRANSITION_NS) ne ""} {
  source $::env(FLOW_COMMON)/tie_nets.tcl
  localize_tie_nets $::env(TIE_MAX_PINS) $::env(TIE_SPAN)
}
join_repair_cells
detailed_placement

# REPAIR
# Setup repair swaps no pins and rebuilds no logic, so the placed netlist stays
# close to the synthesized one for the equivalence checker.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_repair_cells

# DETAILED PLACEMENT
detailed_placement
check_placement

save_stage 5_place

# REPORTS
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
tee -file $reports/utilization.rpt {report_design_area}

# Fence fill, which the die-wide figure hides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list [format "%-18s %12s %12s %6s" region cells fence fill]]
foreach region [$block getRegions] {
  set area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set box [lindex [$region getBoundaries] 0]
  set box_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  lappend lines [format "%-18s %9.0f um2 %9.0f um2 %5.1f%%" [$region getName] $area $box_area [expr {100 * $area / $box_area}]]
}
set file [open $reports/utilization.rpt a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Slow corner, ideal clocks, with the 5% derates of the constraints.
estimate_parasitics -placement
tee -file $reports/timing.rpt {report_worst_slack -max -digits 3}
tee -file $reports/timing.rpt -append {report_tns -max -digits 3}
tee -file $reports/timing.rpt -append {report_worst_slack -min -digits 3}
tee -file $reports/timing.rpt -append {report_tns -min -digits 3}
tee -file $reports/timing.rpt -append {check_setup -verbose}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/hold_paths.rpt

# CONGESTION
# Global routing runs only to measure congestion, after the stage is saved.
tee -file $reports/congestion.rpt [list global_route -allow_congestion -congestion_report_file $reports/congestion_regions.rpt -verbose]
