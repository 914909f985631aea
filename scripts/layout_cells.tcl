# cells of a level's layout, for the size choice and the cell counts against the estimates
# Runs in the flow's setting (make's layout_script) on the stage CELLS_STAGE (3_place or 6_final). Cells
# count every standard cell but taps, fill and decap; registers are the flip-flops among them. On the placed
# database it also takes setup slack at the slow corner with ideal clocks, as placement leaves the design,
# on wires estimated from the placement. Prints one line "cells: ..." and exits 1 when a figure cannot
# be taken. Hold buffers are the buffers that hold repair put in, by their names (hold*). Free spare cells
# are counted among the cells and apart, and never as registers or hold buffers; a spare that an ECO
# connected is counted as the cell it now is, and as a used spare.
source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
    puts stderr "layout_cells: $message"
    exit 1
}

# free while every input but CLK is on the island's tie-low net and the output is open, the tie-low cell
# while it drives that net
proc spare_free {inst} {
    if {![regexp {^spare_([0-9]{3})_(\w+)$} [$inst getName] -> number role]} { return 0 }
    set low spare_${number}_low
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        set pin [[$iterm getMTerm] getName]
        if {$role eq "tie_low" && $pin eq "L"} {
            if {$net ne $low} { return 0 }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne ""} { return 0 }
        } elseif {$pin ne "CLK" && $net ne $low} {
            return 0
        }
    }
    return 1
}

# a used spare must work as a cell: every input on a net and its output read
proc check_used {inst} {
    set read 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set read 1 }
        } elseif {$net eq "NULL"} {
            fail "used spare [$inst getName]: [[$iterm getMTerm] getName] is on no net"
        }
    }
    if {!$read} { fail "used spare [$inst getName] drives nothing" }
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
set used_spares 0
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
    if {[spare_free $inst]} {
        incr spares
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        check_used $inst
        incr used_spares
    }
    if {[regexp {^(SDFH|DFF)} [$master getName]]} { incr registers }
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} { incr hold_buffers }
}
if {!$cells} { fail "no standard cells in $stage.odb" }

set line [format "cells: %s %s, %d cells, %d registers, %d macros, %d hardened blocks, %d hold buffers, %d spare cells, %d used spare cells" \
    [$block getName] $stage $cells $registers $macros $blocks $hold_buffers $spares $used_spares]
if {$stage eq "3_place"} {
    estimate_parasitics -placement
    set wns [sta::worst_slack_cmd max]
    if {![string is double -strict $wns]} { fail "no setup slack" }
    append line [format ", setup WNS %.1f ps at the slow corner" [sta::time_sta_ui $wns]]
}
puts $line
