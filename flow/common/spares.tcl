# SPARE GROUPS
# Each group stands on two rows. The lower row holds the flop, the tie cells
# and the inverters, the upper row the other gates and the third tie. Every
# entry is a name, a cell, and the tie of each input. No tie drives more than
# eight pins, the kit's fanout limit. The flop's reset is tied off, so that
# the reset trees keep their loads and a spare can never disturb a chain. An
# ECO that needs a reset takes it from a register nearby.
set spare_lower_row {
  flop    sg13g2_sdfrbpq_1 {D tie_lo_a RESET_B tie_hi}
  tie_hi  sg13g2_tiehi     {}
  tie_lo_a sg13g2_tielo    {}
  inv_a   sg13g2_inv_1     {A tie_lo_a}
  inv_b   sg13g2_inv_2     {A tie_lo_a}
}
set spare_upper_row {
  nand2_a sg13g2_nand2_1   {A tie_hi B tie_hi}
  nand2_b sg13g2_nand2_1   {A tie_hi B tie_hi}
  nor2_a  sg13g2_nor2_1    {A tie_lo_a B tie_lo_a}
  nor2_b  sg13g2_nor2_1    {A tie_lo_a B tie_lo_a}
  a21oi   sg13g2_a21oi_1   {A1 tie_hi A2 tie_hi B1 tie_hi}
  o21ai   sg13g2_o21ai_1   {A1 tie_lo_b A2 tie_lo_b B1 tie_lo_b}
  mux2    sg13g2_mux2_1    {A0 tie_lo_b A1 tie_lo_b S tie_lo_b}
  buf     sg13g2_buf_2     {A tie_lo_a}
  tie_lo_b sg13g2_tielo    {}
}

proc spare_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_row_width {entries} {
  set width 0
  foreach {name cell ties} $entries {
    incr width [[[ord::get_db] findMaster $cell] getWidth]
  }
  return $width
}

# ROWS
# Rows with the same ends that touch are merged into rectangles. Ends that
# differ by less than 2 um, such as the rows that a partition's 1 um halo
# shortens, count as the same.
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
  }
  lsort -integer -index 0 $rows
}

proc spare_rectangles {rows} {
  set tolerance [spare_dbu 2.0]
  set rectangles {}
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    set merged 0
    for {set index 0} {$index < [llength $rectangles]} {incr index} {
      lassign [lindex $rectangles $index] rx0 ry0 rx1 ry1
      if {$ry1 == $y0 && abs($rx0 - $x0) <= $tolerance && abs($rx1 - $x1) <= $tolerance} {
        lset rectangles $index [list [expr {min($rx0, $x0)}] $ry0 [expr {max($rx1, $x1)}] $y1]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend rectangles [list $x0 $y0 $x1 $y1]
    }
  }
  set keyed [lmap rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    list [expr {double($x1 - $x0) * ($y1 - $y0)}] $rectangle
  }]
  lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }
}

# COVERAGE
# Along a row at height y, the squared distance to a centre (cx, cy) is
# x^2 - 2 cx x + cx^2 + (cy - y)^2. Apart from x^2, which all share, these
# are lines, so the nearest centre along the row follows their lower envelope
# and the farthest point of a row lies at an end or where the nearest centre
# changes. Returns the distance and the point.
proc spare_farthest_on_segment {centres y x0 x1} {
  set lines {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend lines [list $cx [expr {$cx * $cx + ($cy - $y) * ($cy - $y)}]]
  }
  set lines [lsort -real -index 0 $lines]
  set hull {}
  foreach line $lines {
    lassign $line cx c
    set slope [expr {-2.0 * $cx}]
    if {[llength $hull] && [lindex $hull end 0] == $slope} {
      if {[lindex $hull end 1] <= $c} continue
      set hull [lrange $hull 0 end-1]
    }
    while {[llength $hull] >= 2} {
      lassign [lindex $hull end-1] m1 c1
      lassign [lindex $hull end] m2 c2
      if {($c - $c1) / ($m1 - $slope) <= ($c2 - $c1) / ($m1 - $m2)} {
        set hull [lrange $hull 0 end-1]
      } else {
        break
      }
    }
    lappend hull [list $slope $c]
  }
  set points [list $x0 $x1]
  for {set index 1} {$index < [llength $hull]} {incr index} {
    lassign [lindex $hull [expr {$index - 1}]] m1 c1
    lassign [lindex $hull $index] m2 c2
    set x [expr {($c2 - $c1) / ($m1 - $m2)}]
    if {$x > $x0 && $x < $x1} {
      lappend points $x
    }
  }
  set best [list -1.0 $x0 $y]
  foreach x $points {
    set nearest Inf
    foreach line $hull {
      lassign $line m c
      set nearest [expr {min($nearest, $x * $x + $m * $x + $c)}]
    }
    set distance [expr {sqrt(max($nearest, 0.0))}]
    if {$distance > [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  return $best
}

# Rows are measured along their middle, in microns, within an optional window.
proc spare_farthest {centres rows {window {}}} {
  set best [list -1.0 0 0]
  if {![llength $centres]} {
    return [list Inf 0 0]
  }
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    set y [spare_microns [expr {($y0 + $y1) / 2.0}]]
    set x0 [spare_microns $x0]
    set x1 [spare_microns $x1]
    if {[llength $window]} {
      lassign $window wx0 wy0 wx1 wy1
      if {$y < $wy0 || $y > $wy1} continue
      set x0 [expr {max($x0, $wx0)}]
      set x1 [expr {min($x1, $wx1)}]
      if {$x0 > $x1} continue
    }
    set found [spare_farthest_on_segment $centres $y $x0 $x1]
    if {[lindex $found 0] > [lindex $best 0]} {
      set best $found
    }
  }
  return $best
}

# GRID
# The fewest columns and rows whose cells reach no farther than the radius
# from their centres.
proc spare_grid {width height radius} {
  set best {}
  for {set rows 1} {$rows <= 100} {incr rows} {
    set half_height [expr {$height / (2.0 * $rows)}]
    if {$half_height >= $radius} continue
    set columns [expr {max(1, int(ceil($width / (2.0 * sqrt($radius * $radius - $half_height * $half_height)))))}]
    if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
    if {$half_height < $radius / 4} break
  }
  return $best
}

# PLACES
# The nearest free spot for a group of the given size around a point: two
# rows that both span it, clear of every fixed cell and hard blockage, and
# either wholly inside one fence, which the group then joins, or outside all.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_fence_at {x0 y0 x1 y1} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 >= [$box xMax] || $x1 <= [$box xMin] || $y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
      return BROKEN
    }
  }
  return NULL
}

proc spare_spot {rows obstacles x y width search} {
  set centre_x [spare_dbu $x]
  set centre_y [spare_dbu $y]
  set reach [spare_dbu $search]
  set nearby {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 < $centre_x - 2 * $reach || $bx0 > $centre_x + 2 * $reach
        || $by1 < $centre_y - 2 * $reach || $by0 > $centre_y + 2 * $reach} continue
    lappend nearby $box
  }

  set candidates {}
  foreach lower $rows {
    lassign $lower ly0 ly1 lx0 lx1 lower_row
    if {abs($ly1 - $centre_y) > $reach} continue
    foreach upper $rows {
      lassign $upper uy0 uy1 ux0 ux1 upper_row
      if {$uy0 != $ly1} continue
      set site [[$lower_row getSite] getWidth]
      set origin [lindex [$lower_row getOrigin] 0]
      set start [expr {max($lx0, $ux0)}]
      set end [expr {min($lx1, $ux1)}]
      set first [expr {$origin + (max($start, $centre_x - $reach - $width / 2) - $origin + $site - 1) / $site * $site}]
      for {set left $first} {$left + $width <= $end && $left <= $centre_x + $reach} {incr left [expr {5 * $site}]} {
        set dx [expr {$left + $width / 2 - $centre_x}]
        set dy [expr {$ly1 - $centre_y}]
        lappend candidates [list [expr {hypot($dx, $dy)}] $left $lower_row $upper_row]
      }
    }
  }

  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance left lower_row upper_row
    set bottom [[$lower_row getBBox] yMin]
    set top [[$upper_row getBBox] yMax]
    set right [expr {$left + $width}]
    set clear 1
    foreach box $nearby {
      lassign $box bx0 by0 bx1 by1
      if {$left < $bx1 && $bx0 < $right && $bottom < $by1 && $by0 < $top} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set fence [spare_fence_at $left $bottom $right $top]
    if {$fence eq "BROKEN"} continue
    return [list $left $lower_row $upper_row $fence]
  }
  return {}
}

# CLOCK AND SCAN ENABLE
# A spare flop takes the clock of the nearest scan flop, traced back through
# clock gates, so that it hangs on its domain's ungated root net behind the
# root mux and shift mode clocks it too. Flops on an inverted or dont_touch
# branch, such as the lanes' capture flops, are passed over.
proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc spare_clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [spare_driver $net]
    if {$driver eq "NULL" || ![string match *lgcp* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

proc spare_domain_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm SCE] getNet]
    if {$clock eq "NULL" || $enable eq "NULL" || [$clock isDoNotTouch]} continue
    set driver [spare_driver $clock]
    if {$driver ne "NULL" && [string match sg13g2_inv* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [spare_clock_root $clock] $enable]
  }
  return $flops
}

proc spare_nearest_domain {flops x y} {
  set best {}
  set best_distance Inf
  foreach flop $flops {
    lassign $flop fx fy clock enable
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $clock $enable]
    }
  }
  return $best
}

# GROUP
proc spare_place_row {group_name entries row left fence} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set y [[$row getBBox] yMin]
  set insts [dict create]
  foreach {name cell ties} $entries {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master ${group_name}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    incr left [$master getWidth]
    dict set insts $name $inst
  }
  return $insts
}

proc spare_add_group {index spot domain} {
  set block [ord::get_db_block]
  lassign $spot left lower_row upper_row fence
  set group_name spare_$index
  set insts [dict merge \
    [spare_place_row $group_name $::spare_lower_row $lower_row $left $fence] \
    [spare_place_row $group_name $::spare_upper_row $upper_row $left $fence]]

  foreach {name cell ties} [concat $::spare_lower_row $::spare_upper_row] {
    if {[string match tie_* $name]} {
      set net [odb::dbNet_create $block ${group_name}_${name}_net]
      [lindex [lmap iterm [[dict get $insts $name] getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0] connect $net
    }
  }
  foreach {name cell ties} [concat $::spare_lower_row $::spare_upper_row] {
    set inst [dict get $insts $name]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [$block findNet ${group_name}_${tie}_net]
    }
    if {$name ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  lassign $domain clock enable
  set flop [dict get $insts flop]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SCE] connect $enable
}

proc spare_place {index spot width flops obstacles_name} {
  upvar $obstacles_name obstacles
  lassign $spot left lower_row upper_row
  set bottom [[$lower_row getBBox] yMin]
  set top [[$upper_row getBBox] yMax]
  set x [spare_microns [expr {$left + $width / 2.0}]]
  set y [spare_microns [[$upper_row getBBox] yMin]]
  spare_add_group $index $spot [spare_nearest_domain $flops [spare_dbu $x] [spare_dbu $y]]
  lappend obstacles [list $left $bottom [expr {$left + $width}] $top]
  list $x $y
}

# Spare groups on a grid over every rectangle of rows, each grid point
# reaching no farther than the radius. A point whose cell the groups already
# placed cover is left out. Groups are then added at the farthest row point
# until every row lies within reach of a group.
proc add_spare_cells {reach} {
  set radius [expr {$reach - 10.0}]
  set search 60.0
  set rows [spare_rows]
  set obstacles [spare_obstacles]
  set flops [spare_domain_flops]
  set lower_width [spare_row_width $::spare_lower_row]
  set upper_width [spare_row_width $::spare_upper_row]
  set width [expr {max($lower_width, $upper_width)}]
  set centres {}
  set index 0

  foreach rectangle [spare_rectangles $rows] {
    lassign [lmap value $rectangle {spare_microns $value}] x0 y0 x1 y1
    lassign [spare_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] $radius] columns grid_rows
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $grid_rows}]
    set added 0
    for {set row 0} {$row < $grid_rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set cell [list [expr {$x0 + $column * $step_x}] [expr {$y0 + $row * $step_y}] \
          [expr {$x0 + ($column + 1) * $step_x}] [expr {$y0 + ($row + 1) * $step_y}]]
        if {[lindex [spare_farthest $centres $rows $cell] 0] <= $radius} continue
        set x [expr {$x0 + ($column + 0.5) * $step_x}]
        set y [expr {$y0 + ($row + 0.5) * $step_y}]
        set spot [spare_spot $rows $obstacles $x $y $width $search]
        if {![llength $spot]} {
          puts [format "spares: no room near (%.1f %.1f)" $x $y]
          continue
        }
        lappend centres [spare_place $index $spot $width $flops obstacles]
        incr index
        incr added
      }
    }
    puts [format "spares: rows %.1f %.1f to %.1f %.1f, grid %d x %d, %d groups" \
      $x0 $y0 $x1 $y1 $columns $grid_rows $added]
  }

  for {set round 0} {$round < 50} {incr round} {
    lassign [spare_farthest $centres $rows] distance x y
    if {$distance <= $reach - 1.0} break
    set spot [spare_spot $rows $obstacles $x $y $width $search]
    if {![llength $spot]} {
      error [format "spares: no room for a group near (%.1f %.1f), %.1f um from the nearest" $x $y $distance]
    }
    lappend centres [spare_place $index $spot $width $flops obstacles]
    puts [format "spares: group %d added at (%.1f %.1f), %.1f um from the nearest" $index $x $y $distance]
    incr index
  }

  lassign [spare_farthest $centres $rows] distance x y
  if {$distance > $reach} {
    error [format "spares: row point (%.1f %.1f) is %.1f um from the nearest group" $x $y $distance]
  }
  global_connect
  puts [format "spares: %d groups, every row within %.1f um of one" $index $distance]
}
