# views of a routed level for the level above it: the abstract (VIEW_ABSTRACT set), the constraints of one
# mode at one corner written out whole (VIEW_SDC_MODE set to func or shift), or the timing view of one
# corner, from the constraints VIEW_CONSTRAINTS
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
    set write_sdc [info exists ::env(VIEW_SDC_MODE)]
    if {!$write_sdc && ![info exists ::env(TIMING_VIEWS)]} { error "views.tcl: TIMING_VIEWS is not set" }
    if {$write_sdc && [info exists ::env(TIMING_VIEWS)]} { error "views.tcl: written constraints keep the input drivers" }
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl

    read_db $results/6_final.odb
    if {$write_sdc} {
        if {$::env(VIEW_SDC_MODE) ni {func shift}} { error "views.tcl: unknown mode $::env(VIEW_SDC_MODE)" }
        set ::env(SIGNOFF_MODE) $::env(VIEW_SDC_MODE)
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_CONSTRAINTS)
    set_propagated_clock [all_clocks]
    read_spef $results/6_final.spef

    if {$write_sdc} {
        # the mode's constraints at this corner as the session holds them: clocks, port budgets against the
        # built tree, derates of the long-life set-up, drivers and loads
        write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME).$::env(VIEW_SDC_MODE).$view_corner.sdc
    } else {
        # the model carries the tree's latency from the clock pin, not a source latency
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
    }
}
