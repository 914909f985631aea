# views of a level's metal-only ECO for the level above it, as flow/views.tcl writes them for the level's own
# layout: the abstract (VIEW_ABSTRACT set), the constraints of one mode at one corner (VIEW_SDC_MODE), or the
# timing view of one corner (TIMING_VIEWS), each in a session of its own
# The ECO's database and parasitics are named by VIEW_DATABASE and VIEW_SPEF, so that the session runs in a
# work folder of its own and writes nothing into the ECO's build.
proc fail {message} {
    puts stderr "eco_views: $message"
    exit 1
}
foreach name {VIEW_DATABASE VIEWS_DIR DESIGN_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(VIEW_DATABASE)
if {![file isfile $database]} { fail "no database $database" }
file mkdir $::env(VIEWS_DIR)

if {[info exists ::env(VIEW_ABSTRACT)]} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
    exit 0
}

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} { fail "name exactly one corner in CORNERS, not '$view_corner'" }
set write_sdc [info exists ::env(VIEW_SDC_MODE)]
if {!$write_sdc && ![info exists ::env(TIMING_VIEWS)]} { fail "TIMING_VIEWS is not set" }
if {$write_sdc && [info exists ::env(TIMING_VIEWS)]} { fail "written constraints keep the input drivers" }
foreach name {VIEW_SPEF VIEW_CONSTRAINTS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { fail "no file in $name" }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $database
if {$write_sdc} {
    if {$::env(VIEW_SDC_MODE) ni {func shift}} { fail "unknown mode $::env(VIEW_SDC_MODE)" }
    set ::env(SIGNOFF_MODE) $::env(VIEW_SDC_MODE)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

if {$write_sdc} {
    write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME).$::env(VIEW_SDC_MODE).$view_corner.sdc
} else {
    # the model carries the tree's latency from the clock pin, not a source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
}
exit 0
