# CORNER LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one, each with the
# partitions' timing view of that corner.
proc read_corner_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again behind it.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# HOLD REPAIR
# Where HOLD_SETUP_MARGIN is given, hold repair leaves every path at least that
# much setup slack, so that its delay cells never take setup that the routed
# wires will still need.
proc repair_hold {} {
  set guard {}
  if {[info exists ::env(HOLD_SETUP_MARGIN)] && $::env(HOLD_SETUP_MARGIN) ne ""} {
    set guard [list -setup_margin $::env(HOLD_SETUP_MARGIN)]
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$guard
}

proc open_corner_stage {name} {
  read_corner_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  read_built_constraints
}

# PARASITICS AS SIGN-OFF READS THEM
# The platform's RC file gives every via a tenth of the technology LEF's
# resistance, and the databases keep it. Before extraction the cut layers take
# the LEF's values back, because the top's long nets pass hundreds of vias.
proc restore_via_resistance {} {
  set tech [[ord::get_db] getTech]
  set layer ""
  set cut 0
  set in [open $::env(TECH_LEF)]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $in
}

# The extracted capacitance is taken 12% higher at the slow corner and 12%
# lower at the fast one, the spread that sign-off gives the kit's rules.
proc extract_corners {name} {
  restore_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set base $::env(BUILD_DIR)/$name.spef
  write_spef $base
  set in [open $base]
  set text [read $in]
  close $in
  foreach corner {slow fast} scale {1.12 0.88} {
    set out [open $::env(BUILD_DIR)/${name}_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $::env(BUILD_DIR)/${name}_$corner.spef
  }
}
