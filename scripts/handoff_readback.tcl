package require json

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

# HAND-OFF VIEWS
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design pbl_top
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# SLACK AGAINST SIGN-OFF
set in [open $::env(READBACK_SIGNOFF)]
set figures [dict get [json::json2dict [read $in]] figures]
close $in
foreach side {setup hold} path {max min} {
  set key ${side}_slack_${mode}_$::env(READBACK_SIGNOFF_CORNER)_ns
  if {![dict exists $figures $key]} {
    error "sign-off report has no $key"
  }
  set signoff [dict get $figures $key]
  set readback [sta::time_sta_ui [sta::worst_slack_cmd $path]]
  puts [format "READBACK %-5s %-4s %-5s %+.4f %+.4f %+.4f" $mode $corner $side $signoff $readback [expr {$readback - $signoff}]]
}
