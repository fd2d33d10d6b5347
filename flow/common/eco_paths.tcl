source $::env(FLOW_COMMON)/stage.tcl

# ONE CORNER
# Setup is read at the slow corner and hold at the fast one, each in a
# session of its own with that corner's parasitics.
set corner $::env(ECO_CORNER)
set name [string toupper $corner]
read_liberty $::env(${name}_LIB)
foreach lib $::env(MACRO_${name}_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set sta_recovery_removal_checks_enabled 1
set check [expr {$corner eq "slow" ? "max" : "min"}]

proc worst_slack {args} {
  with_output_to_variable text {
    report_checks {*}$args -path_delay $::check -digits 3 -format end
  }
  if {[regexp {(-?[0-9]+\.[0-9]+)\s+\(?(MET|VIOLATED)} $text -> slack]} {
    return $slack
  }
  return "-"
}

# PATHS OF THE CHANGE
# The worst path through each changed net that joins a driver to a load, and
# the checks at each pin of the spare flop.
set out [open $::env(ECO_REPORT) w]
puts $out [format "%-32s %s" "$corner [expr {$check eq "max" ? "setup" : "hold"}]" "slack ns"]
set in [open $::env(ECO_NETS)]
while {[gets $in net_name] >= 0} {
  set net [[ord::get_db_block] findNet $net_name]
  if {[llength [$net getITerms]] < 2} continue
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    puts $out [format "%-32s %s" "through $net_name" "constant"]
    continue
  }
  puts $out [format "%-32s %s" "through $net_name" [worst_slack -through [get_nets $net_name]]]
}
close $in
if {[info exists ::env(ECO_FLOP)] && $::env(ECO_FLOP) ne ""} {
  foreach pin {D RESET_B} {
    puts $out [format "%-32s %s" "to $::env(ECO_FLOP)/$pin" [worst_slack -to [get_pins $::env(ECO_FLOP)/$pin]]]
  }
  puts $out [format "%-32s %s" "from $::env(ECO_FLOP)" [worst_slack -from [get_pins $::env(ECO_FLOP)/CLK]]]
}
close $out
puts "paths of the change at $corner written to $::env(ECO_REPORT)"
