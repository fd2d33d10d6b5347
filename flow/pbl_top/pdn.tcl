source $::env(FLOW_COMMON)/stage.tcl
open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 carries the chip supply across the whole die, over the partitions too.
# Its straps are 10 um wide, so neighbours of the other net stay 15 um apart,
# well clear of the 5 um that wide TopMetal2 lines need over a 50 um run.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 15.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions bring their supply up to TopMetal1 pins. A macro grid drops
# vias from the TopMetal2 straps onto every one of them.
define_pdn_grid -name partitions -macro -cells pbl_stream -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
