source $::env(FLOW_COMMON)/stage.tcl
source [file dirname [info script]]/scan.tcl
open_stage 3_pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  source $::env(FLOW_COMMON)/spares.tcl
  add_spare_cells $::env(SPARE_REACH)
}

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) 20.0
check_constrained
check_macros
save_stage 4_global_place

# PORT BUFFERS
# Ports under case analysis are skipped by buffer_ports, so the scan controls get their buffers here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# DESIGN RULES
repair_design -case_ports
if {[info exists ::env(MAX_DATA_TRANSITION_NS)] && $::env(MAX_DATA_TRANSITION_NS) ne ""} {
  source $::env(FLOW_COMMON)/tie_nets.tcl
  localize_tie_nets $::env(TIE_MAX_PINS) $::env(TIE_SPAN)
}

# DETAILED PLACEMENT
detailed_placement
check_placement
check_constrained
check_supplies

save_stage 5_place
