# MODE
# Sign-off sets SIGNOFF_MODE. The layout flow times the functional mode.
set mode func
set layout_flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
if {!$layout_flow} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# The core period is the 140 MHz grade's unless CORE_PERIOD_NS gives another
# speed grade's. Setup uncertainty is 3% of it, rounded up to the picosecond.
# Every bound of one core period below follows it.
set core_period 7.142
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
  set core_period $::env(CORE_PERIOD_NS)
}
if {$mode eq "func"} {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
  foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period 12.5 [get_ports lane${lane}_clk]
    set_clock_uncertainty -setup 0.375 [get_clocks lane${lane}_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
  }
} else {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# TEST CONTROLS
# Case analysis holds both scan controls low in func and high in shift, so the
# root muxes pass the functional clocks or scan_clk and the scan muxes pick one input.
# The layout flow leaves both free. The chains' shift paths are then timed on the
# functional trees and get hold repair with the rest, and rst_n is timed through
# the synchronizers' bypass to every reset pin, as shift needs it.
if {$mode eq "func"} {
  if {!$layout_flow} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The tester holds rst_n high through shift, or the bypassed synchronizers
  # would clear the chains, and moves it only while scan_clk is stopped.
  set_case_analysis 1 [get_ports rst_n]
}

# SHIFT DOMAINS
# scan_clk reaches each domain through the domain's own root mux, and each root
# gets a clock of its own. Every chain stays inside one domain, so the paths
# between roots run only into functional D inputs, which scan_en deselects in
# shift. They keep their setup bound and are left out of hold.
if {$mode eq "shift"} {
  set shift_roots [dict create scan_core_clk u_core_clk_mux.u_cell]
  foreach lane {0 1 2 3} {
    dict set shift_roots scan_lane${lane}_clk u_lane${lane}_clk_mux.u_cell
  }
  dict for {name cell} $shift_roots {
    create_generated_clock -name $name -source [get_ports scan_clk] -divide_by 1 [get_pins $cell/X]
    set_clock_uncertainty -setup 1.2 [get_clocks $name]
    set_clock_uncertainty -hold 0.05 [get_clocks $name]
  }
  foreach from [dict keys $shift_roots] {
    foreach to [dict keys $shift_roots] {
      if {$from ne $to} {
        # Only deselected D inputs lie between two shift roots.
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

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

# DRIVERS AND LOADS
# A timing view is written without the driver, which would count its delay into
# every input arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# LANES
set lane_inputs [get_ports {lane*_frame lane*_data[*]}]
if {$mode eq "func"} {
  # Data is valid 1.6 ns either side of each lane clock edge at the pins, so both
  # edges launch it, 1.6 ns min and 4.65 ns max against the clock at its port.
  foreach lane {0 1 2 3} {
    set pins [get_ports "lane${lane}_frame lane${lane}_data[*]"]
    set_input_delay -clock lane${lane}_clk -max 4.65 $pins
    set_input_delay -clock lane${lane}_clk -min 1.6 $pins
    set_input_delay -clock lane${lane}_clk -clock_fall -max 4.65 -add_delay $pins
    set_input_delay -clock lane${lane}_clk -clock_fall -min 1.6 -add_delay $pins
  }

  # Lane and core clocks are unrelated. Every path between them runs through a
  # lane FIFO (Gray pointers, and words read only after their pointer is
  # synchronized) or a two-flop synchronizer. One core period bounds each path,
  # so pointer bits and words settle within a read cycle, and hold is not checked.
  foreach lane {0 1 2 3} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  }
} else {
  # In shift the scan muxes take scan_in, so the lane pins are held at 0 by case
  # analysis to keep their value out of shift timing.
  set_case_analysis 0 $lane_inputs
}

# STREAM PORTS
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] s_axis_tuser[*] \
  m_axis_spec_tready m_axis_blank_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_spec_tdata[*] m_axis_spec_tvalid m_axis_spec_tlast \
  m_axis_spec_tid[*] m_axis_blank_tdata[*] m_axis_blank_tvalid m_axis_blank_tlast m_axis_blank_tid[*]}]
if {$mode eq "func"} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 3.2 $stream_inputs
  set_input_delay {*}$outside -min 0.0 $stream_inputs
  set_output_delay {*}$outside -max 3.6 $stream_outputs
  set_output_delay {*}$outside -min 0.0 $stream_outputs
} else {
  # In shift the scan muxes take scan_in, so the stream inputs are held at 0 by
  # case analysis to keep their value out of shift timing.
  set_case_analysis 0 $stream_inputs

  # The port registers keep shifting, but nothing samples the stream outputs in
  # shift and they have no budget there. One core period bounds them, without hold.
  set_max_delay $core_period -ignore_clock_latency -to $stream_outputs
  set_false_path -hold -to $stream_outputs
}

# REGISTER PORT
# reg_req has no clock and enters a two-flop synchronizer. The host holds
# reg_write, reg_addr and reg_wdata steady from before reg_req rises until reg_ack
# rises, and they are sampled two core cycles after the synchronizer sees reg_req,
# so one core period bounds them all and hold is not checked.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay $core_period -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# reg_rdata is registered a cycle before reg_ack, and the host samples it once it
# sees reg_ack. Half a core period on both keeps the data ahead of the acknowledge.
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# RESET
# rst_n is asynchronous and reaches the flops only through the reset synchronizers
# or their scan bypass, so one core period bounds it and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
if {$mode eq "func" && !$layout_flow} {
  # scan_in reaches only the scan muxes, which scan_en keeps on their functional
  # input, so case analysis holds it at 0 in func.
  set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
  # The specification gives scan_in no budget. Each bit feeds the first flop of
  # its chain and is bounded by one core period, as the other unclocked inputs are.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]

  # A partition's view times its scan inputs against its own clock pin, which a
  # bound without clock latency cannot credit, and the flat path runs on through
  # about 2 ns of buffers inside to the chain's first flop. The top's part up to
  # the partition pin is therefore held to 5.0 ns.
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_pins {u_stream*/scan_in[*]}]
}

# The layout flow's free scan controls reach every scan flop, clock gate, root
# mux and reset bypass. One core period bounds them, without hold, as sign-off
# holds them constant in both modes.
if {$layout_flow} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}
