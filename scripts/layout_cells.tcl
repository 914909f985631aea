# cells of a level's layout, for the size choice and the cell counts against the estimates
# Runs in the flow's setting (make's layout_script) on the stage CELLS_STAGE (3_place or 6_final). Cells
# count every standard cell but taps, fill and decap; registers are the flip-flops among them. On the placed
# database it also takes setup slack at the slow corner with ideal clocks, as placement leaves the design,
# on wires estimated from the placement. Prints one line "cells: ..." and exits 1 when a figure cannot
# be taken. Hold buffers are the buffers that hold repair put in, by their names (hold*). Spare cells
# (spare_*) are counted among the cells and apart, and never as registers or hold buffers.
source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
    puts stderr "layout_cells: $message"
    exit 1
}

if {![info exists ::env(CELLS_STAGE)] || $::env(CELLS_STAGE) ni {3_place 6_final}} {
    fail "CELLS_STAGE is not 3_place or 6_final"
}
set stage $::env(CELLS_STAGE)
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set cells 0
set registers 0
set macros 0
set blocks 0
set hold_buffers 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match fake* [$master getName]]} { incr macros } else { incr blocks }
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    incr cells
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[regexp {^(SDFH|DFF)} [$master getName]]} { incr registers }
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} { incr hold_buffers }
}
if {!$cells} { fail "no standard cells in $stage.odb" }

set line [format "cells: %s %s, %d cells, %d registers, %d macros, %d hardened blocks, %d hold buffers, %d spare cells" \
    [$block getName] $stage $cells $registers $macros $blocks $hold_buffers $spares]
if {$stage eq "3_place"} {
    estimate_parasitics -placement
    set wns [sta::worst_slack_cmd max]
    if {![string is double -strict $wns]} { fail "no setup slack" }
    append line [format ", setup WNS %.1f ps at the slow corner" [sta::time_sta_ui $wns]]
}
puts $line
