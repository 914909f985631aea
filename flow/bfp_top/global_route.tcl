source $::env(DESIGN_DIR)/clock_trunk.tcl
set nets [trunk_nets]
if {![llength $nets]} { error "global_route.tcl: no clock trunk net found" }
route_on_layers [join $::trunk_layers -] [lmap net $nets { sta::find_net [$net getName] }]
puts "clock trunk on [join $::trunk_layers -], [llength $nets] trunk nets"

# track reserve of the spine layers and of M2
# The spine's buses run straight along M4 and M6, where the detailed router fills more than the quarter of
# tracks that the platform holds back on every layer. On M2 the last overflow of the global route, one track
# on a few edges among the dispatcher's cells, lay where the router's own estimate stood at 97% of what
# detailed routing can fill.
# With the spare islands in the spine, eight edges there passed the reserve of 0.15 on M4 by one track each,
# while the router still saw free tracks on all of them; 0.12 keeps most of the reserve.
# On release 2.0's top two M2 edges at the mouth of the channel between u_tile0 and u_tile1 in the spine (140 um,
# 236 um) stood at 21 of the 20 tracks that a reserve of 0.20 leaves; 0.16 leaves 21.
set_global_routing_layer_adjustment M2 0.16
set_global_routing_layer_adjustment M4 0.12
set_global_routing_layer_adjustment M6 0.15
