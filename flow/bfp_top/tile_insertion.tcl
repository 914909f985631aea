# insertion delay of the tile from one of its timing views: the rising clock tree paths at its clock
# pin, min and max, as tables over the slew at the pin
proc tile_insertion {view} {
    set channel [open $view]
    set liberty [read $channel]
    close $channel
    set pin_at [string first {pin("core_clk")} $liberty]
    if {$pin_at < 0} { set pin_at [string first {pin(core_clk)} $liberty] }
    if {$pin_at < 0} { error "tile_insertion: no core_clk pin in $view" }
    set insertion {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $liberty $pin_at]
        if {$at < 0} { error "tile_insertion: no ${kind}_clock_tree_path at the clock pin in $view" }
        set text [string range $liberty $at [expr {$at + 600}]]
        if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "tile_insertion: no rising ${kind}_clock_tree_path values in $view"
        }
        set template_at [string first "lu_table_template($template)" $liberty]
        if {$template_at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $liberty $template_at [expr {$template_at + 400}]] -> index]} {
            error "tile_insertion: no template $template in $view"
        }
        dict set insertion $kind [list [split $index ,] [split $values ,]]
    }
    return $insertion
}

# the view of a corner among the corner's Liberty files
proc tile_view {corner} {
    set variable [string toupper $corner]_LIB_FILES
    set view [lsearch -inline -all -glob $::env($variable) */bfp_tile_$corner.lib]
    if {[llength $view] != 1} { error "tile_insertion: no $corner view of the tile in $variable" }
    lindex $view 0
}

proc table_at {table slew} {
    lassign $table index values
    for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
