source $::env(FLOW_COMMON)/stage.tcl
open_stage 5_place
write_verilog $::env(BUILD_DIR)/5_place.v

# EQUIVALENCE COPY
# The RTL ties the scan outputs low while the layout drives them from the
# chains, so the copy for the equivalence check leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(BUILD_DIR)/5_place_equiv.v
