source $::env(DESIGN_DIR)/clock_trunk.tcl
set nets [trunk_nets]
if {![llength $nets]} { error "global_route.tcl: no clock trunk net found" }
set_net_routing -layers [join $::trunk_layers -] [lmap net $nets { sta::find_net [$net getName] }]
puts "clock trunk on [join $::trunk_layers -], [llength $nets] trunk nets"
