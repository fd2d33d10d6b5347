source $::env(FLOW_COMMON)/stage.tcl
source $::env(FLOW_COMMON)/metal_eco.tcl
read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# NETS OF RELEASE 1.3
# Names from release 1.3's final netlist, each checked against its driver.
set address_02   [eco_net u_ctl/_2057_ u_ctl/_4875_ sg13g2_and2_1]
set write_n      [eco_net u_ctl/_0120_ u_ctl/_2936_ sg13g2_nand2_1]
set write_data_9 [eco_net {cfg_wdata_q[9]} {cfg_wdata_q[9]$_DFF_P_} sg13g2_sdfrbpq_1]
set pulse_event  [eco_net pulse_event {pulse_event$_DFF_PN0_} sg13g2_sdfrbpq_1]
set read_term    [eco_net u_ctl/_2141_ u_ctl/_4959_ sg13g2_a21oi_1]
set read_gate    [eco_inst u_ctl/_4960_ sg13g2_nor2b_1]
set read_flop    [eco_inst {u_ctl/cfg_rdata[9]$_DFF_PN0_} sg13g2_sdfrbpq_1]
set lost_flop    [eco_inst {u_ctl/lost_flag$_DFFE_PN0P_} sg13g2_sdfrbpq_1]
if {[[$read_gate findITerm A] getNet] ne $read_term || [[$read_gate findITerm Y] getNet] ne [[$read_flop findITerm D] getNet]} {
  error "eco: u_ctl/_4960_ no longer gates the read-back of bit 9"
}

# SPARE GROUP
# The group nearest lost_flag, whose cells must all be unused.
set group [eco_nearest_group $lost_flop]
set flop [eco_spare $group flop]
foreach role {nand2_a nand2_b o21ai inv_a inv_b mux2} {
  set spare($role) [eco_spare $group $role]
}
set pulse [[$flop findITerm Q] getNet]
set reset [eco_reset_net $flop u_ctl/* rst_n]
puts "eco: spare group $group, reset net [$reset getName]"

# EDIT
# PULSE next state is event OR (PULSE AND NOT (write AND address 0x02 AND
# wdata[9])). The read of bit 9 at 0x02 reads 0 in release 1.3, so a mux on
# the address decode adds PULSE there and leaves every other address alone.
set clear_n      [eco_new_net pulse_clear_n]
set hold_n       [eco_new_net pulse_hold_n]
set event_n      [eco_new_net pulse_event_n]
set next         [eco_new_net pulse_next]
set read_n       [eco_new_net pulse_read_n]
set read_mux     [eco_new_net pulse_read_term]

eco_connect $spare(nand2_a) A $address_02 B $write_data_9 Y $clear_n
eco_connect $spare(o21ai) A1 $clear_n A2 $write_n B1 $pulse Y $hold_n
eco_connect $spare(inv_a) A $pulse_event Y $event_n
eco_connect $spare(nand2_b) A $event_n B $hold_n Y $next
eco_connect $flop D $next RESET_B $reset
eco_connect $spare(inv_b) A $pulse Y $read_n
eco_connect $spare(mux2) A0 $read_term A1 $read_n S $address_02 X $read_mux
eco_connect $read_gate A $read_mux

eco_finish_edit 7_1_edit
