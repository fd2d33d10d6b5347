read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# DENSITY AND CONGESTION MAPS
# The RUDY estimate needs no global route, so it serves from placement on.
set prefix $::env(MAP_PREFIX)
foreach {map option} {Placement {Heat Maps/Placement Density} RUDY {Heat Maps/Estimated Congestion (RUDY)}} {
  gui::set_heatmap $map GridX 20
  gui::set_heatmap $map GridY 20
  gui::set_heatmap $map ShowLegend 1
  gui::set_heatmap $map rebuild
  set name [string tolower $map]
  save_image -resolution $::env(MAP_RESOLUTION) -display_option [list $option true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} ${prefix}_$name.png
  gui::dump_heatmap $map ${prefix}_$name.csv
}
