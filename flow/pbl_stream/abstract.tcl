source $::env(FLOW_COMMON)/stage.tcl
read_libraries
read_db $::env(BUILD_DIR)/6_final.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(DESIGN).lef
