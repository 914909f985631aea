# views of the routed tile for the top: the abstract (VIEW_ABSTRACT set) or the timing view of one corner
# Each timing view needs a session of its own: with several corners loaded, every view takes the slow
# corner's clock-to-output. The constraints are read afresh with TIMING_VIEWS set, which leaves out the
# input drivers, because a driver on the clock pin would be counted into every arc.
set results $::env(RESULTS_DIR)
file mkdir $::env(VIEWS_DIR)

if {[info exists ::env(VIEW_ABSTRACT)]} {
    read_db $results/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
} else {
    set view_corner $::env(CORNERS)
    if {[llength $view_corner] != 1} { error "views.tcl: name exactly one corner in CORNERS, not '$view_corner'" }
    if {![info exists ::env(TIMING_VIEWS)]} { error "views.tcl: TIMING_VIEWS is not set" }
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl

    read_db $results/6_final.odb
    set ::clock_tree_built 1
    read_sdc $::env(TILE_CONSTRAINTS)
    set_propagated_clock [all_clocks]
    read_spef $results/6_final.spef

    # the model carries the tree's latency from the clock pin, not a source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
}
