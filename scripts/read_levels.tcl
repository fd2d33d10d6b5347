proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

proc existing {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  return $files
}

# NETLISTS
# The hardened block's netlist is read with the top's, and no Liberty view of
# the block, so that its instances link to its cells and the timer sees one
# flat design.
proc read_levels {} {
  foreach lib [existing [setting LEVEL_LIBS]] {
    read_liberty $lib
  }
  foreach netlist [existing [setting LEVEL_NETLISTS]] {
    read_verilog $netlist
  }
  link_design [setting LEVEL_TOP]
}

proc block_instances {} {
  set block [setting LEVEL_BLOCK]
  if {$block eq ""} {
    return {}
  }
  set instances [get_cells -quiet -filter "ref_name == $block"]
  if {![llength $instances]} {
    error "no instance of $block in [setting LEVEL_TOP]"
  }
  return $instances
}

# PARASITICS
# With no top parasitics (before the top is routed) the top's own nets are
# timed without wires, and every figure is marked as an estimate.
proc read_level_parasitics {} {
  set top_spef [setting LEVEL_TOP_SPEF]
  if {$top_spef ne ""} {
    read_spef [existing $top_spef]
  }
  foreach instance [block_instances] {
    read_spef -path [get_full_name $instance] [existing [setting LEVEL_BLOCK_SPEF]]
  }
}

proc estimate_note {} {
  if {[setting LEVEL_TOP_SPEF] eq ""} {
    return " (estimate, top without parasitics)"
  }
  return ""
}
