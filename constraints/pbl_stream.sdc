# MODE
# Sign-off sets SIGNOFF_MODE. The layout flow times the functional mode.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
# The core period is the 140 MHz grade's unless CORE_PERIOD_NS gives another
# speed grade's. Setup uncertainty is 3% of it, rounded up to the picosecond.
# In shift mode the top's clock mux puts scan_clk on the partition's core_clk port.
set core_period 7.142
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
  set core_period $::env(CORE_PERIOD_NS)
}
if {$mode eq "shift"} {
  set clock_name scan_clk
  set period 40.0
  set setup_uncertainty 1.2
} else {
  set clock_name core_clk
  set period $core_period
  set setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
}
create_clock -name $clock_name -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
# A speed grade may limit the transition on data nets and on clock paths
# (MAX_DATA_TRANSITION_NS, MAX_CLOCK_TRANSITION_NS). Without them only
# Liberty's limits hold.
if {[info exists ::env(MAX_DATA_TRANSITION_NS)] && $::env(MAX_DATA_TRANSITION_NS) ne ""} {
  set_max_transition $::env(MAX_DATA_TRANSITION_NS) [current_design]
}
if {[info exists ::env(MAX_CLOCK_TRANSITION_NS)] && $::env(MAX_CLOCK_TRANSITION_NS) ne ""} {
  set_max_transition -clock_path $::env(MAX_CLOCK_TRANSITION_NS) [all_clocks]
}

# TEST CONTROLS
set test_value [expr {$mode eq "shift" ? 1 : 0}]
# scan_mode is held low in func and high in shift.
set_case_analysis $test_value [get_ports scan_mode]
# scan_en is held low in func and high in shift, where it selects the chains
# and holds every clock gate open.
set_case_analysis $test_value [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views for the top are written without the input driver, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The top launches every input and captures every output within 40% of the
# period, counted from the mean clock arrival at this partition's registers.
# No input changes earlier than 1.4% of the core period after that arrival,
# to the half picosecond, in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set input_max [expr {0.4 * $period}]
set output_max [expr {0.4 * $period}]
set input_min [expr {round(28.0 * $core_period) / 2000.0}]
set output_min 0.0

# RESET
# rst_n comes from the top's synchronizer on core_clk, so recovery and removal are timed.
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# SAMPLE STREAM
set smp_inputs [get_ports {smp_tdata[*] smp_tvalid smp_tuser[*]}]
set_input_delay {*}$outside -max $input_max $smp_inputs
set_input_delay {*}$outside -min $input_min $smp_inputs
set_output_delay {*}$outside -max $output_max [get_ports smp_tready]
set_output_delay {*}$outside -min $output_min [get_ports smp_tready]

# CONTROL STREAM
set ctl_inputs [get_ports {ctl_tdata[*] ctl_tvalid ctl_tlast ctl_tuser[*]}]
set_input_delay {*}$outside -max $input_max $ctl_inputs
set_input_delay {*}$outside -min $input_min $ctl_inputs
set_output_delay {*}$outside -max $output_max [get_ports ctl_tready]
set_output_delay {*}$outside -min $output_min [get_ports ctl_tready]

# SPECTRUM STREAM
set spc_outputs [get_ports {spc_tdata[*] spc_tvalid spc_tlast}]
set_output_delay {*}$outside -max $output_max $spc_outputs
set_output_delay {*}$outside -min $output_min $spc_outputs
set_input_delay {*}$outside -max $input_max [get_ports spc_tready]
set_input_delay {*}$outside -min $input_min [get_ports spc_tready]

# BLANKED STREAM
set blk_outputs [get_ports {blk_tdata[*] blk_tvalid blk_tlast}]
set_output_delay {*}$outside -max $output_max $blk_outputs
set_output_delay {*}$outside -min $output_min $blk_outputs
set_input_delay {*}$outside -max $input_max [get_ports blk_tready]
set_input_delay {*}$outside -min $input_min [get_ports blk_tready]

# REGISTER BUS
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max $input_max $cfg_inputs
set_input_delay {*}$outside -min $input_min $cfg_inputs
set_output_delay {*}$outside -max $output_max $cfg_outputs
set_output_delay {*}$outside -min $output_min $cfg_outputs

# SCAN
# The chains are stitched in the layout flow, so scan_out is driven only from then on.
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
