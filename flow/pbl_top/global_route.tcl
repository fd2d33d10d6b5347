source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
open_corner_stage 6_1_cts
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# PARTITION ANTENNAS
# The partitions' abstract tells the router nothing of the gates behind their
# inputs, so a net across a partition edge can break the antenna rule in the
# merged GDS while check_antennas passes. Every partition input gets a diode
# beside its pin, and every gate that a partition output drives gets one beside
# it. Legalization then moves each to the nearest free site.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set row_height 3.78

proc add_diode {net x y} {
  global block diode_master dbu
  set name "partition_antenna_[incr ::diode_count]"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  set_dont_touch $name
}

set ::diode_count 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # North row pins face up and south row pins face down.
  if {[$box yMax] >= [$core yMax] - ([$core dy] / 2)} {
    set diode_y [expr {[$box yMax] / double($dbu) + 1.0}]
  } else {
    set diode_y [expr {[$box yMin] / double($dbu) - 1.0 - $row_height}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      add_diode $net [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $diode_y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
      }
    }
  }
}
puts "partition antennas: $::diode_count diodes"
global_connect
detailed_placement
check_placement

# ROUTING RESOURCES
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# LONG NETS
if {[info exists ::env(LONG_NET_REPAIR)] && $::env(LONG_NET_REPAIR) ne ""} {
  source [file dirname [info script]]/long_nets.tcl
}

# GLOBAL ROUTE
# A route that leaves any edge over its capacity stops the stage.
proc route_without_overflow {report} {
  with_output_to_variable text {
    global_route -congestion_report_file $report -verbose
  }
  puts -nonewline $text
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $text -> most_horizontal most_vertical total]} {
    error "global route printed no congestion table"
  }
  if {$total > 0} {
    error "global route overflows by $total tracks, at most $most_horizontal on a horizontal and $most_vertical on a vertical edge, see $report"
  }
}

route_without_overflow $reports/6_2_congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
# Hold is repaired ahead of setup too, because setup repair takes back any step
# that costs hold slack while an end still misses hold, and rst_n to the south
# row's synchronizers then stayed 0.6 ns short. The whole design is routed
# again afterwards, which takes a second here and checks the repair for
# overflow as well.
estimate_parasitics -global_routing
repair_design
repair_hold
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement
route_without_overflow $reports/6_2_congestion_repaired.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/6_2_antennas.txt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage 6_2_grt

save_stage 6_2_grt
