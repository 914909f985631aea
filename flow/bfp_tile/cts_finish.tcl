set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} { return $iterm }
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    return $inputs
}

# a branch is gated when a cell with more than one input lies between it and the clock port
proc gated {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { return 1 }
        set net [[lindex $inputs 0] getNet]
        if {[llength [$net getBTerms]]} { return 0 }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq ""} { return 1 }
    }
    return 1
}

# last stage of the register tree: buffers whose loads are all register clock pins
set last_stage {}
foreach inst [$block getInsts] {
    set output [clock_output $inst]
    if {$output eq "" || [llength [signal_inputs $inst]] != 1} continue
    set sinks 0
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            if {[clock_output [$load getInst]] ne ""} { set sinks -1; break }
            incr sinks
        }
    }
    if {$sinks > 0 && ![gated $inst]} { lappend last_stage $inst }
}
if {![llength $last_stage]} { error "cts_finish.tcl: no last-stage clock buffer found" }

# macros on the register tree
# Each macro clock pin gets a copy of the nearest last-stage buffer, fed from the same net, so that the
# macro sits at the registers' depth of the tree. The copy stands at the macro's pin edge: the trunk
# then runs on to it on the trunk layers, and no long leaf wire slows the 25 fF pin.
set macro_buffers {}
foreach entry $::macro_clock_pins {
    lassign $entry inst pin
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach buffer $last_stage {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $buffer; set best $distance }
    }

    set index [llength $macro_buffers]
    set copy [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    set input [lindex [signal_inputs $nearest] 0]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[[clock_output $nearest] getMTerm] getName]] connect $net
    $iterm connect $net
    lappend macro_buffers [list $copy [$inst getName] $pin]

    set box [$inst getBBox]
    set clearance [expr {round(3.0 * $dbu)}]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set x [expr {[$box xMin] - $clearance - [[$copy getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $clearance}]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# macro buffers, and the trunk buffers that feed them, sized up until their loads meet the slew aim
# A macro clock pin loads as much as twenty register clock pins, so the copied buffer is often too weak.
set family {}
foreach inst [$block getInsts] {
    if {[clock_output $inst] eq "" || [llength [signal_inputs $inst]] != 1} continue
    set master [$inst getMaster]
    dict set family [$master getName] [$master getWidth]
}
set family [lmap entry [lsort -integer -index 1 [lmap {name width} $family { list $name $width }]] { lindex $entry 0 }]

proc size_up {inst family} {
    set net [[clock_output $inst] getNet]
    while 1 {
        set slew 0.0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set at [lsearch -exact $family [[$inst getMaster] getName]]
        if {$slew <= $::env(CLOCK_SLEW_AIM) || $at < 0 || $at + 1 >= [llength $family]} { return $slew }
        set next [expr {$at + 1}]
        $inst swapMaster [[ord::get_db] findMaster [lindex $family $next]]
        estimate_parasitics -placement
    }
}

set trunk_drivers {}
foreach entry $macro_buffers {
    lassign $entry copy name pin
    set slew [size_up $copy $family]
    puts [format "cts_finish: %s drives %s/%s as %s, %.1f ps" [$copy getName] $name $pin [[$copy getMaster] getName] $slew]
    foreach iterm [[[lindex [signal_inputs $copy] 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set trunk_drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
}
dict for {name driver} $trunk_drivers {
    set slew [size_up $driver $family]
    puts [format "cts_finish: trunk buffer %s as %s, %.1f ps" $name [[$driver getMaster] getName] $slew]
}
detailed_placement

# scan chains by clock leaf
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_CONSTRAINTS)
estimate_parasitics -placement

# timing repair on the tree
# The platform bars every cell of fractional drive, and with them the delay cells HB1xp67 to HB4xp67. Hold
# repair after the tree may use these: one HB4xp67 gives the delay of three BUFx2 at the fast corner.
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
if {![llength $delay_cells]} { error "cts_finish.tcl: no delay cells HB*xp67 in the libraries" }
unset_dont_use $delay_cells
repair_timing_helper
set_dont_use $delay_cells
detailed_placement

# area and power recovery
# The slack that repair leaves beyond its margin goes back into smaller and slower cells; global routing
# repairs again whatever that costs.
if {$::env(POWER_RECOVERY) > 0} {
    repair_timing -recover_power $::env(POWER_RECOVERY)
    detailed_placement
}
check_placement -verbose
