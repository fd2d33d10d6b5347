source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/scan.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# CORE SIZE
# Flops are counted at their scan twin's area because the swap comes after the rows are made.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core outline is frozen with the RTL, so it is given, not derived here.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core $core_width x $core_height um is off the site and row grid"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# DIE AND ROWS
# The margins are whole sites and whole rows, so rows, tracks and macros share one grid.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# MACROS
# Every SRAM keeps its pin edge towards the logic and is never turned by 90
# degrees, because its supply pins run upright on Metal4 under the Metal5 straps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory([lindex [split [$inst getName] /] 0]) $inst
  }
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [macro_size $memory(u_channel_mem)] channel_width channel_height
set x [snap [expr {$core_x1 - $channel_width}] $core_x0 $site_width]
set y [snap [expr {$core_y1 - $channel_height}] $core_y0 $row_height]
place_macro -macro_name [$memory(u_channel_mem) getName] -location [list $x $y] -orientation R0 -exact
set channel_memory_x $x

lassign [macro_size $memory(u_sample_mem)] sample_width sample_height
place_macro -macro_name [$memory(u_sample_mem) getName] -location [list $core_x0 $core_y0] -orientation MX -exact

# The channel between the sample and spectrum memories holds both memories' port registers.
set channel 80.0
set y [snap [expr {$core_y0 + $sample_height + $channel + $row_height - 1e-3}] $core_y0 $row_height]
place_macro -macro_name [$memory(u_spectrum_mem) getName] -location [list $core_x0 $y] -orientation R0 -exact

foreach name [array names memory] {
  $memory($name) setPlacementStatus FIRM
}

# KEEP-OUTS
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Every signal pin sits on the north edge west of the channel memory. Each
# interface gets its own stretch, in the order of the top's blocks from west
# to east, sized by its pin count.
set pin_groups {
  {smp_*}
  {cfg_*}
  {core_clk rst_n scan_*}
  {ctl_*}
  {blk_*}
  {spc_*}
}
set pin_total [llength [get_ports *]]
set pin_x [expr {$core_x0 + $halo}]
set pin_span [expr {$channel_memory_x - $halo - $pin_x}]
foreach patterns $pin_groups {
  set ports [get_ports $patterns]
  set pin_end [expr {$pin_x + $pin_span * [llength $ports] / $pin_total}]
  set_io_pin_constraint -pin_names $ports -region [format "top:%.2f-%.2f" $pin_x $pin_end]
  set_io_pin_constraint -group -order -pin_names $ports
  set pin_x $pin_end
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

# SCAN FLOPS
replace_scan_flops

save_stage 2_floorplan
