source [file dirname [info script]]/../pbl_top/corners.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
# The cut layers take the technology LEF's resistance back from the platform's
# RC file before extraction, as in the top's final stage.
restore_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
