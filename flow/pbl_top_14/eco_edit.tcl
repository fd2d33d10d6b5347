source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/metal_eco.tcl
read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# REVISION
# Each bit's load sits on the net of one tie cell of its pair. The edit checks
# that the pairs read OLD, then moves the loads of every bit that differs in
# NEW to the other cell.
set old $::env(REVISION_OLD)
set new $::env(REVISION_NEW)
for {set bit 0} {$bit < 16} {incr bit} {
  set prefix "u_regs/gen_revision\[$bit\].u_bit"
  set high [eco_net $prefix.high $prefix.u_high sg13g2_tiehi]
  set low  [eco_net $prefix.low  $prefix.u_low  sg13g2_tielo]
  set was [expr {($old >> $bit) & 1}]
  set now [expr {($new >> $bit) & 1}]
  set from [expr {$was ? $high : $low}]
  set idle [expr {$was ? $low : $high}]
  set loads [lmap iterm [$from getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads] || [llength [$idle getITerms]] != 1} {
    error "eco: revision bit $bit does not read [format 0x%04x $old]"
  }
  if {$was == $now} continue
  foreach iterm $loads {
    set inst [$iterm getInst]
    eco_connect $inst [[$iterm getMTerm] getName] $idle
    puts "eco: revision bit $bit, [$inst getName]/[[$iterm getMTerm] getName] to [$idle getName]"
  }
}

eco_finish_edit 7_1_edit
