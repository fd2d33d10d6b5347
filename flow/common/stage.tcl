# LIBRARIES
proc read_libraries {} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
  }
}

# CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so it is
# turned into an error here to keep a renamed port from going untimed.
proc read_constraints {} {
  with_output_to_variable messages {
    foreach file $::env(SDC_FILE) {
      read_sdc $file
    }
  }
  puts -nonewline $messages
  if {[regexp {STA-0366|STA-0367|not found} $messages]} {
    error "constraints name objects that the design lacks"
  }
  source $::env(RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc check_constrained {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  if {[string trim $messages] ne ""} {
    puts $messages
    error "unconstrained endpoints or unclocked registers"
  }
}

# STAGE DATABASES
proc open_stage {name} {
  read_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

# SUPPLIES AND MACROS
# Every supply net must form one connected grid, and every macro must sit
# fixed inside the core, on the manufacturing grid and clear of the others.
proc check_supplies {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
