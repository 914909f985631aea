# the router's own commands and options, behind names that the layout scripts use

# nets held to a range of layers
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# hold repair
# By default the router's hold repair also pads ends that meet the margin already, which took thousands
# of buffers in release 1.0. Only the ends that miss the margin are repaired.
if {[info commands flow_repair_timing_helper] eq ""} {
    rename repair_timing_helper flow_repair_timing_helper
    proc repair_timing_helper {args} {
        flow_repair_timing_helper {*}$args -hold_missed_only
    }
}

# setup repair by sizing, logic rebuilding and threshold swaps alone
# On the top after the tree, sizing brings setup to within some 30 ps of met, and the buffering move then
# re-buffered some 15,000 nets, most of them on paths that met, for 20 ps. Global routing's repair follows.
proc repair_timing_unbuffered {args} {
    repair_timing_helper {*}$args -skip_buffering
}
