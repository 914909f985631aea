# second pass of spare islands, after the repair that follows global placement and before legalization
# The repair's buffers and the port buffers stand in margins and channels where global placement put no
# cell, and the tree step places each clock's entry at its pin on the north edge and root repeaters down
# the middle channel to the spine (cts_prepare.tcl); islands are added where these are out of reach, and
# their flip-flops hang on the clock pin, as the first pass's do, so that the tree takes them in.
source [file join $::env(DESIGN_DIR) plan.tcl]
set ::spare_targets {}
set clock_step [expr {round(5 * $dbu)}]
foreach clock {core_clk fabric_clk} {
    set box [[$block findBTerm $clock] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    for {set at [expr {$die_height - $core_inset_y - $row_height}]} {$at > $spine_middle} {incr at -$clock_step} {
        lappend ::spare_targets [list $x $at]
    }
}
set ::spare_second 1
source [file join $::env(PROJECT_ROOT) flow spare_cells.tcl]
