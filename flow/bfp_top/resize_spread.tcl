# repeaters planned once to spread the cells, then planned again where the cells end up
# Placement adds no buffers, so the cells gather where their wires meet: the lane multiplexers of the
# dispatcher and the first repeaters of their outputs to eight tiles crowded the spine beyond what global
# routing could clear. The repeaters of a first repair take room in a second, incremental placement, and
# are then taken out again for the flow's own repair on the cells' new places.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
estimate_parasitics -placement
repair_design
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
global_placement -incremental -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)
if {[llength $added]} { remove_buffers [get_cells $added] }
puts "resize_spread: [llength $added] repeaters placed and taken out again"
