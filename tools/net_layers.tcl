# LAYERS OF SINGLE NETS
# OpenROAD's set_routing_layers gives one range to every signal net. The
# router's own set_net_routing keeps the named nets to a range of their own
# in global and detailed routing, and hands it on to the nets behind buffers
# that later repairs add.
proc keep_nets_on_layers {names layers} {
  set nets [lmap name $names { get_nets [string map {\\ {}} $name] }]
  set_net_routing -layers $layers $nets
  puts "net layers: [llength $nets] nets kept to $layers"
}
