# LIBRARIES AND NETLIST
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# CONSTRAINTS
# Every clock, port and pin that the file names must be found in the netlist,
# so any warning from the read or the first timing update fails the check.
read_sdc $::env(READBACK_SDC)
sta::worst_slack_cmd max
puts "SDC READ [llength [all_clocks]] clocks from $::env(READBACK_SDC)"
