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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# PARTITIONS
# The four copies of the hardened stream partition are found by their master and
# ordered by name, so u_stream0 to u_stream3 fill the cluster north-west, north-east,
# south-west and south-east.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# The signal pins of the partition lie along one stretch of its north edge. Its
# ends, measured from the partition's west edge, place the slices beside them.
set pin_west $partition_width
set pin_east 0.0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_west [expr {min($pin_west, [microns [$shape xMin]])}]
      set pin_east [expr {max($pin_east, [microns [$shape xMax]])}]
    }
  }
}

# SIZES
# The die follows from the partition outline. The cluster is two partitions and
# one channel wide, the strips and margins are added on either side, and the die
# is 1.5 times as tall as it is wide. What the cluster leaves of the height forms
# the north and south bands.
set site_width 0.48
set row_height 3.78
set margin_x [snap_up 20.0 $site_width]
set margin_y [snap_up 20.0 $row_height]
set channel_x [snap_down 30.0 $site_width]
set west_strip 60.0
set east_strip 80.0

set cluster_width [expr {2 * $partition_width + $channel_x}]
set die_width [snap_up [expr {2 * $margin_x + $west_strip + $cluster_width + $east_strip}] $site_width]
set die_height [snap [expr {1.5 * $die_width}] $row_height]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

# The south row sits on a row boundary. The north row sits on the last row boundary
# that keeps the horizontal channel within 30 um.
set north_offset [snap_down [expr {$partition_height + 30.0}] $row_height]
set channel_y [expr {$north_offset - $partition_height}]
set cluster_height [expr {$partition_height + $north_offset}]
set band_height [snap_down [expr {($core_height - $cluster_height) / 2}] $row_height]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$die_width - $margin_x}]
set core_ury [expr {$die_height - $margin_y}]
set cluster_llx [expr {$core_llx + $west_strip}]
set cluster_lly [expr {$core_lly + $band_height}]
set cluster_urx [expr {$cluster_llx + $cluster_width}]
set cluster_ury [expr {$cluster_lly + $cluster_height}]
set north_band_height [expr {$core_ury - $cluster_ury}]
set east_strip_width [expr {$core_urx - $cluster_urx}]

puts [format "floorplan: partition %.2f x %.2f um, signal pins %.2f to %.2f um from its west edge" \
  $partition_width $partition_height $pin_west $pin_east]
puts [format "floorplan: cluster width 2 x %.2f + %.2f channel = %.2f um" \
  $partition_width $channel_x $cluster_width]
puts [format "floorplan: die width 2 x %.2f margin + %.2f west strip + %.2f cluster + %.2f east strip = %.2f um on the %.2f um site" \
  $margin_x $west_strip $cluster_width $east_strip $die_width $site_width]
puts [format "floorplan: die height 1.5 x %.2f = %.2f um on the %.2f um row" \
  $die_width $die_height $row_height]
puts [format "floorplan: cluster height 2 x %.2f + %.2f channel = %.2f um" \
  $partition_height $channel_y $cluster_height]
puts [format "floorplan: bands (%.2f core - %.2f cluster) / 2 = %.2f um south and %.2f um north" \
  $core_height $cluster_height $band_height $north_band_height]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, channels %.2f um (x) and %.2f um (y), strips %.2f um (west) and %.2f um (east)" \
  $die_width $die_height $core_width $core_height $channel_x $channel_y $west_strip $east_strip_width]

# FROZEN OUTLINE
set outline [format "%.2f %.2f" $die_width $die_height]
if {$outline ne [format "%.2f %.2f" {*}$::env(DIE_SIZE)]} {
  error "die $outline um differs from the frozen outline $::env(DIE_SIZE) um"
}

# FLOORPLAN
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
# The kit's cells sit on a 0.48 um by 0.42 um grid, so the lower layers get tracks
# on that grid rather than the layer pitches from the technology file.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# KEPT CELLS
# Cells named by KEEP_CELLS stay as synthesis left them, with their nets, even
# where they drive nothing. Repair would otherwise merge or remove tie cells.
if {[info exists ::env(KEEP_CELLS)] && $::env(KEEP_CELLS) ne ""} {
  set kept_cells 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(KEEP_CELLS) {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr kept_cells
      break
    }
  }
  puts "kept cells: $kept_cells"
}

# SCAN FLOPS
# The swap comes before the fences, which are sized from their cells' area.
replace_scan_flops
connect_partition_chains

# PARTITION PLACEMENT
# The north row keeps R0 and the south row is mirrored (MX), so every partition's
# pin edge faces the band beside it.
foreach inst $partitions index {0 1 2 3} {
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$cluster_llx + $column * ($partition_width + $channel_x)}]
  if {$row == 0} {
    set y [expr {$cluster_lly + $north_offset}]
    set orientation R0
  } else {
    set y $cluster_lly
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# CHANNELS
# Rows are cut out of the channels as well as from under the partitions, so the
# channels hold only the clock trunk and the power grid. The 1 um halo takes off
# the rows that touch a partition, whose rails would lie on its obstructions.
# ROW_HALO widens it to one routing cell, 7.2 um, where a cell in a partition's
# edge cell, which has no routing capacity, would leave its pins there.
set row_halo 1.0
if {[info exists ::env(ROW_HALO)] && $::env(ROW_HALO) ne ""} {
  set row_halo $::env(ROW_HALO)
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

proc cut_rows_in {llx lly urx ury} {
  set box_llx [expr {round($llx * $::dbu)}]
  set box_urx [expr {round($urx * $::dbu)}]
  foreach row [$::block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= round($ury * $::dbu) || [$bbox yMax] <= round($lly * $::dbu)} continue
    if {[$bbox xMin] >= $box_urx || [$bbox xMax] <= $box_llx} continue
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces {}
    if {$origin_x < $box_llx} {
      lappend pieces [list $origin_x [expr {($box_llx - $origin_x) / $site_width}]]
    }
    if {[$bbox xMax] > $box_urx} {
      set start [expr {$origin_x + (($box_urx - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      lappend pieces [list $start [expr {([$bbox xMax] - $start) / $site_width}]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    foreach piece $pieces suffix {_a _b} {
      lassign $piece start count
      if {$count > 0} {
        odb::dbRow_create $::block $name$suffix $site $start $origin_y $orient HORIZONTAL $count $spacing
      }
    }
  }
}

set vertical_channel_llx [expr {$cluster_llx + $partition_width}]
set horizontal_channel_lly [expr {$cluster_lly + $partition_height}]
cut_rows_in $vertical_channel_llx $cluster_lly [expr {$vertical_channel_llx + $channel_x}] $cluster_ury
cut_rows_in $cluster_llx $horizontal_channel_lly $cluster_urx [expr {$horizontal_channel_lly + $channel_y}]

# Signal routing is blocked in the channels as well. With no rows there a net
# through a channel could not be buffered, and the partitions block every signal
# layer, so north-south nets must take the strips, where repair can buffer them.
set channel_boxes [list \
  [list $vertical_channel_llx $cluster_lly [expr {$vertical_channel_llx + $channel_x}] $cluster_ury] \
  [list $cluster_llx $horizontal_channel_lly $cluster_urx [expr {$horizontal_channel_lly + $channel_y}]]]
set tech [[ord::get_db] getTech]
foreach box $channel_boxes {
  lassign $box llx lly urx ury
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  }
}

# WEST STRIP
# A soft blockage keeps the placer out of the strip beside the cluster, whose
# tracks carry the north-south nets. Their buffers may still stand there.
set blockage [odb::dbBlockage_create $block \
  [expr {round($core_llx * $dbu)}] [expr {round($cluster_lly * $dbu)}] \
  [expr {round($cluster_llx * $dbu)}] [expr {round($cluster_ury * $dbu)}]]
$blockage setSoft

# PORTS
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend bits {*}[lsort -dictionary -decreasing $found]
  }
  return $bits
}

# REGIONS
# Every fence is sized from the area of its own cells at REGION_UTILIZATION.
set region_utilization [expr {$::env(REGION_UTILIZATION) / 100.0}]

# Names keep the escapes of their brackets in the database, so they are compared without them.
proc group_cells {prefixes} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc cell_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc fence {name members llx lly urx ury} {
  if {![llength $members]} {
    error "no cell matches the prefixes of region $name"
  }
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {round($llx * $::dbu)}] [expr {round($lly * $::dbu)}] \
    [expr {round($urx * $::dbu)}] [expr {round($ury * $::dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [cell_area $members]
  set box_area [expr {($urx - $llx) * ($ury - $lly)}]
  puts [format "region %s: %d cells, %.0f um2 in %.2f x %.2f um at (%.2f %.2f), %.0f%% full" $name [llength $members] \
    $area [expr {$urx - $llx}] [expr {$ury - $lly}] $llx $lly [expr {100 * $area / $box_area}]]
}

# Band edges, from the cluster outwards. The north row's pins face the north band
# and the south row's the south band.
set band_inner [dict create north $cluster_ury south $cluster_lly]
set band_direction [dict create north 1 south -1]

# Partition slices and reset synchronizers span the partition's pins, with a
# 10 um overhang at each end, and grow out from the pin edge into the band.
set slice_overhang 10.0
set slice_height 0.0
foreach stream {0 1 2 3} {
  set members [group_cells [list u_stream${stream}_slice/ u_stream${stream}_rst_sync/]]
  set slice_members($stream) $members
  set width [expr {$pin_east - $pin_west + 2 * $slice_overhang}]
  set height [snap_up [expr {[cell_area $members] / $region_utilization / $width}] $row_height]
  set slice_height [expr {max($slice_height, $height)}]
}
foreach stream {0 1 2 3} inst $partitions {
  set band [expr {$stream < 2 ? "north" : "south"}]
  set partition_x [microns [lindex [$inst getLocation] 0]]
  set llx [snap_down [expr {$partition_x + $pin_west - $slice_overhang}] $site_width]
  set urx [snap_up [expr {$partition_x + $pin_east + $slice_overhang}] $site_width]
  set inner [dict get $band_inner $band]
  set outer [expr {$inner + [dict get $band_direction $band] * $slice_height}]
  fence slice$stream $slice_members($stream) $llx [expr {min($inner, $outer)}] $urx [expr {max($inner, $outer)}]
}

# Lane receivers sit at each band's west end beyond the slices, lane 0 northmost,
# each in half of the height that the slices leave.
set lane_height [snap_down [expr {($band_height - $slice_height) / 2}] $row_height]
set lane_boxes [list \
  [list [expr {$core_ury - $lane_height}] $core_ury] \
  [list [expr {$core_ury - 2 * $lane_height}] [expr {$core_ury - $lane_height}]] \
  [list [expr {$core_lly + $lane_height}] [expr {$core_lly + 2 * $lane_height}]] \
  [list $core_lly [expr {$core_lly + $lane_height}]]]
foreach lane {0 1 2 3} box $lane_boxes {
  set members [group_cells [list u_lane${lane}_]]
  lassign $box lly ury
  set lane_centre($lane) [expr {($lly + $ury) / 2}]
  set width [snap_up [expr {[cell_area $members] / $region_utilization / ($ury - $lly)}] $site_width]
  fence lane$lane $members $core_llx $lly [expr {$core_llx + $width}] $ury
}

# Each band's reset synchronizer sits at the band's west end, against the cluster
# at the mouth of the west strip, where rst_n comes down from the north edge.
# Six rows square leave room beside each 16.8 um scan flop for the bypass mux.
set sync_size [expr {6 * $row_height}]
set sync_llx [snap [expr {$core_llx + $west_strip / 2 - $sync_size / 2}] $site_width]
foreach band {north south} {
  set members [group_cells [list u_${band}_rst_sync/]]
  set inner [dict get $band_inner $band]
  set outer [expr {$inner + [dict get $band_direction $band] * $sync_size}]
  fence ${band}_rst_sync $members $sync_llx [expr {min($inner, $outer)}] \
    [expr {$sync_llx + $sync_size}] [expr {max($inner, $outer)}]
}

# The register block and the core reset synchronizer sit under the register
# port's pins at the north edge, half a band deep.
set register_height [snap_down [expr {$band_height / 2}] $row_height]
set members [group_cells {u_regs/ u_core_rst_sync/}]
set register_width [snap_up [expr {[cell_area $members] / $region_utilization / $register_height}] $site_width]
set register_names [port_bits {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
set north_pitch 1.92
set register_start [snap [expr {$cluster_llx + $partition_width / 2}] $site_width]
set register_middle [expr {$register_start + ([llength $register_names] - 1) * $north_pitch / 2}]
set llx [snap_down [expr {$register_middle - $register_width / 2}] $site_width]
fence registers $members $llx [expr {$core_ury - $register_height}] [expr {$llx + $register_width}] $core_ury

# First merge and split levels take the east end of each band, against the
# cluster, so that they are as near the partitions' slices as the last level in
# the east strip. Each takes half of the band's height.
set first_level_prefixes [dict create \
  north $::env(FIRST_LEVEL_NORTH) \
  south $::env(FIRST_LEVEL_SOUTH)]
set first_level_height [snap_down [expr {$band_height / 2}] $row_height]
foreach band {north south} {
  set members [group_cells [dict get $first_level_prefixes $band]]
  set width [snap_up [expr {[cell_area $members] / $region_utilization / $first_level_height}] $site_width]
  set inner [dict get $band_inner $band]
  set outer [expr {$inner + [dict get $band_direction $band] * $first_level_height}]
  fence first_level_$band $members [expr {$core_urx - $width}] [expr {min($inner, $outer)}] $core_urx [expr {max($inner, $outer)}]
}

# The last level and the stream port registers take the east strip's width,
# centred on the horizontal channel.
set channel_middle [expr {$horizontal_channel_lly + $channel_y / 2}]
set members [group_cells $::env(LAST_LEVEL)]
set height [snap_up [expr {[cell_area $members] / $region_utilization / $east_strip_width}] $row_height]
set lly [snap_down [expr {$channel_middle - $height / 2}] $row_height]
fence last_level $members $cluster_urx $lly $core_urx [expr {$lly + $height}]

# PINS
# Pins are placed by name on fixed tracks. Lanes take the west edge beside their
# receivers, the stream ports the east edge at mid-height, and the register port,
# clocks, reset and test ports the north edge.
proc place_row {edge names start pitch} {
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer Metal2 -pin_size {0.2 1.0} -location [list $position [expr {$::die_height - 0.5}]] }
      west { place_pin -pin_name $name -layer Metal3 -pin_size {1.0 0.2} -location [list 0.5 $position] }
      east { place_pin -pin_name $name -layer Metal3 -pin_size {1.0 0.2} -location [list [expr {$::die_width - 0.5}] $position] }
    }
    set position [expr {$position + $pitch}]
  }
}

# Each lane's pins sit at the middle of its receiver, lane 0 northmost. The clock
# is in the middle of its data pins to keep their paths alike.
set lane_pitch 4.2
foreach lane {0 1 2 3} {
  set names [list lane${lane}_frame lane${lane}_data\[2\] lane${lane}_clk lane${lane}_data\[1\] lane${lane}_data\[0\]]
  place_row west $names [snap [expr {$lane_centre($lane) + 2 * $lane_pitch}] 0.42] -$lane_pitch
}

# The stream ports are centred on the horizontal channel, beside the last level.
set stream_pitch 2.1
set stream_names [port_bits {s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdest* s_axis_tuser* \
  m_axis_spec_tdata* m_axis_spec_tvalid m_axis_spec_tready m_axis_spec_tlast m_axis_spec_tid* \
  m_axis_blank_tdata* m_axis_blank_tvalid m_axis_blank_tready m_axis_blank_tlast m_axis_blank_tid*}]
set stream_span [expr {([llength $stream_names] - 1) * $stream_pitch}]
place_row east $stream_names [snap [expr {$channel_middle + $stream_span / 2}] 0.42] -$stream_pitch

# North edge, west to east: scan ports, reset and test controls above the lane
# receivers and the west strip, which takes them on to the south band, the
# register port above the register block, and core_clk and scan_clk above the
# vertical channel.
set scan_names [port_bits {scan_in* scan_out*}]
set north_start [snap [expr {$core_llx + 40.0}] $site_width]
place_row north [concat $scan_names {rst_n scan_mode scan_en}] $north_start $north_pitch
place_row north $register_names $register_start $north_pitch
set channel_middle_x [snap [expr {$vertical_channel_llx + $channel_x / 2}] $site_width]
place_row north {core_clk scan_clk} [expr {$channel_middle_x - $north_pitch}] [expr {2 * $north_pitch}]

# LANE CAPTURE
# Each lane's eight capture flops stand beside its pins, one row per pin, the
# rising and falling flop of a pin side by side. Their clock leaves the root mux
# on a branch of its own with one buffer, and the falling flops take the lane
# inverter behind it. The rest of the lane domain hangs on a second buffer at
# the mux, where the clock tree starts. Both buffers, the inverter and the
# branch nets are dont_touch, so that neither the tree nor repair lengthens the
# branch, and the window at the pins is kept at both corners.
set row_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= round($core_llx * $dbu)} {
    dict set row_at [$box yMin] [$row getOrient]
  }
}

proc place_fixed {inst x y} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  $inst setOrient [dict get $::row_at $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# insert_buffer gives the timer's instance for a single load pin and the
# database's otherwise.
proc as_db_inst {inst} {
  if {[string match *_p_Instance $inst]} {
    return [sta::sta_to_db_inst $inst]
  }
  return $inst
}

foreach lane {0 1 2 3} {
  set clock_pin [$block findBTerm lane${lane}_clk]
  set mux [lindex [lmap iterm [[$clock_pin getNet] getITerms] { $iterm getInst }] 0]
  set root_net [[$mux findITerm X] getNet]
  set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set clock_row [expr {$core_lly + [snap_down [expr {$pin_y - $core_lly}] $row_height]}]

  # Capture flops, found from the pins they sample.
  set capture {}
  foreach pin_name [list lane${lane}_frame lane${lane}_data\[2\] lane${lane}_data\[1\] lane${lane}_data\[0\]] {
    set flops [lmap iterm [[[$block findBTerm $pin_name] getNet] getITerms] { $iterm getInst }]
    if {[llength $flops] != 2} {
      error "$pin_name drives [llength $flops] cells, not a rising and a falling capture flop"
    }
    lappend capture $flops
  }
  set rising {}
  set falling {}
  foreach flop [concat {*}$capture] {
    if {[[$flop findITerm CLK] getNet] eq $root_net} {
      lappend rising $flop
    } else {
      lappend falling $flop
    }
  }
  set inverter {}
  foreach iterm [[[[lindex $falling 0] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }

  # Branch and root buffers. The loads are taken from the net before either
  # buffer goes in.
  set branch_pins [lmap flop $rising { get_pins [string map {\\ {}} [$flop getName]]/CLK }]
  lappend branch_pins [get_pins [string map {\\ {}} [$inverter getName]]/A]
  set root_pins {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ni $rising && $inst ne $inverter} {
      lappend root_pins [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  set branch [as_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $branch_pins \
    -buffer_name lane${lane}_capture_clock -net_name lane${lane}_capture_clock]]
  set tree_root [as_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $root_pins \
    -buffer_name lane${lane}_clock_root -net_name lane${lane}_clock_root]]

  set group [$block findGroup lane$lane]
  $group addInst $branch
  $group addInst $tree_root

  # Clock row: mux, branch buffer, inverter, root buffer. Flop rows above and
  # below it follow the pins, frame topmost.
  set x $core_llx
  foreach inst [list $mux $branch $inverter $tree_root] {
    place_fixed $inst $x $clock_row
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $site_width}]
  }
  # The first 4.32 um of each flop row stay free for the pin's buffer.
  foreach flops $capture offset {2 1 -1 -2} {
    if {[lindex $flops 0] ni $rising} {
      set flops [lreverse $flops]
    }
    set x [expr {$core_llx + 4.32}]
    foreach flop $flops {
      place_fixed $flop $x [expr {$clock_row + $offset * $row_height}]
      set x [expr {$x + [microns [[$flop getMaster] getWidth]] + $site_width}]
    }
  }
  foreach object [list $branch $tree_root $inverter] {
    set_dont_touch [$object getName]
  }
  foreach net [list $root_net [[$branch findITerm X] getNet] [[$inverter findITerm Y] getNet]] {
    set_dont_touch [$net getName]
  }
  puts [format "lane %d capture: clock pin at %.2f um, %d rising and %d falling flops on %s" \
    $lane $pin_y [llength $rising] [llength $falling] [$branch getName]]
}

save_stage 2_floorplan
