# CONSTANT NETS
# Synthesis ties the reset pin of every flop without a reset to one tie cell,
# and timing-driven placement buffers that net across the core. The timer sees
# no transition on a constant, so design repair never shortens these nets, yet
# sign-off measures their slew: in release 1.3's partition a buf_1 on such a
# net drove 0.25 pF to 1.6 ns against the 1.0 ns data limit. Each constant net
# is therefore taken apart down to its pins, and the pins get tie cells of
# their own, each for at most max_pins pins inside one square of span um and
# in the fence of its pins.

proc tie_tree_leaves {net level leaves_name chain_name} {
  upvar 1 $leaves_name leaves
  upvar 1 $chain_name chain
  foreach bterm [$net getBTerms] {
    lappend leaves [list $bterm $level]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      lappend chain $inst
      tie_tree_leaves [$output getNet] [expr {$kind eq "inv" ? !$level : $level}] leaves chain
    } else {
      lappend leaves [list $iterm $level]
    }
  }
}

proc localize_tie_nets {max_pins span} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
  set pins [dict create 1 L_HI 0 L_LO]
  set step [expr {round($span * $dbu)}]

  set roots {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo} && ![$inst isDoNotTouch]} {
      lappend roots $inst
    }
  }

  set removed 0
  set added 0
  set groups [dict create]
  foreach root $roots {
    set output [$root findITerm [expr {[[$root getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set leaves {}
    set chain {}
    tie_tree_leaves $net [expr {[[$root getMaster] getName] eq "sg13g2_tiehi"}] leaves chain

    # A constant port gets a tie cell of its own at the pin.
    foreach leaf $leaves {
      lassign $leaf iterm level
      if {[string match *dbBTerm* $iterm]} {
        set box [$iterm getBBox]
        set key [list $level port [$iterm getName]]
      } else {
        set box [[$iterm getInst] getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![string match *dbBTerm* $iterm]} {
        set group [[$iterm getInst] getGroup]
        set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
        set key [list $level $fence [expr {$x / $step}] [expr {$y / $step}]]
      }
      dict lappend groups $key [list $iterm $x $y]
    }
    foreach inst $chain {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set chain_net [$pin getNet]
          foreach load [$chain_net getITerms] { $load disconnect }
          odb::dbNet_destroy $chain_net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # NEW TIE CELLS
  set count 0
  dict for {key members} $groups {
    set level [lindex $key 0]
    for {set first 0} {$first < [llength $members]} {incr first $max_pins} {
      set part [lrange $members $first [expr {$first + $max_pins - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $part {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "tie_local_$count"
      set tie [odb::dbInst_create $block [dict get $cells $level] $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [dict get $pins $level]] connect $tie_net
      foreach member $part {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tie_net
      }
      $tie setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $tie setPlacementStatus PLACED
      set fence [lindex $key 1]
      if {$fence ne "" && $fence ne "port"} {
        [$block findGroup $fence] addInst $tie
      }
      incr count
    }
  }

  # Roots left without loads go.
  foreach root $roots {
    foreach pin [$root getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
          odb::dbInst_destroy $root
          incr removed
        }
      }
    }
  }
  global_connect
  puts "constant nets: $removed cells removed, $count tie cells placed for at most $max_pins pins within $span um"
}
