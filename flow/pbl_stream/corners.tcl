# CORNER LIBRARIES
# Repair after the clock tree sees setup at the slow corner and hold at the
# fast one, so both are loaded with the macros' views in each.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(${name}_LIB)
    foreach lib $::env(MACRO_${name}_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corner_stage {name {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
  set_propagated_clock [all_clocks]
}

# Constraints are read again once the tree stands, so that the port budgets
# count from the mean clock arrival of this layout.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# CLOCK ARRIVAL
# Mean of the early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no clock arrival at [get_full_name $pin]"
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}
