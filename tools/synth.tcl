set top $::env(DESIGN)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers stay as written, with their polarity, so that sign-off's RTL check
# and the equivalence checker can pair every one of them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LIBRARIES
# The standard cells come first because the first Liberty file sets the units.
read_lef -tech $::env(TECH_LEF)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# SOURCES
# Bits of unpacked arrays are named as the sign-off RTL reader names them,
# so that its RTL check pairs them by name.
read_rtl -top $top -arrays bits {*}$::env(RTL_FILES)
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(NETLIST)

# REPORTS
report_results
stat
report_checks -path_count 10
