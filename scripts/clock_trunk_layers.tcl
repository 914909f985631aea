# clock wire length by layer on a routed layout, trunk against the level's floor
# Run in the router's flow setting (make's layout_script) with TRUNK_DESIGN (a routed .odb or .def) and
# TRUNK_REPORT; the floor is the lower trunk layer of the level's long-life file (LONGLIFE_TCL).
# Exit 1 when a trunk wire lies below the floor, or when anything needed is missing.

proc fail {message} {
    puts stderr "clock_trunk_layers: $message"
    exit 1
}

foreach name {TRUNK_DESIGN TRUNK_REPORT LONGLIFE_TCL SDC_FILE CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set design $::env(TRUNK_DESIGN)
if {![file isfile $design]} { fail "no layout $design" }
if {![file isfile $::env(LONGLIFE_TCL)]} { fail "no long-life file $::env(LONGLIFE_TCL)" }

# trunk floor of the level
set channel [open $::env(LONGLIFE_TCL) r]
set longlife [read $channel]
close $channel
if {![regexp -line {^set longlife_trunk_layers \{(\S+) (\S+)\}$} $longlife -> floor ceiling]} {
    fail "no trunk layers in $::env(LONGLIFE_TCL)"
}

# layout, libraries and clocks
if {[file extension $design] eq ".odb"} {
    read_db $design
} elseif {[file extension $design] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
        read_lef $lef
    }
    read_def $design
} else {
    fail "$design is neither .odb nor .def"
}
# one corner's libraries are enough to trace the clock network
set corner [lindex $::env(CORNERS) 0]
foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
read_sdc $::env(SDC_FILE)
if {![llength [all_clocks]]} { fail "the constraints define no clock" }

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set floor_level [[$tech findLayer $floor] getRoutingLevel]
if {$floor_level == 0} { fail "$floor is no routing layer" }

# Wire below the floor within this reach of one of the net's own pins is the way into that pin. A drop
# from the trunk may have to go half the 5.4 um pitch of the supply straps to find a free track.
set reach [expr {round(3.0 * $dbu)}]

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_clock_pin {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    expr {$pin ne "NULL" && [sta::is_clock $pin]}
}

# a tree cell passes the clock on: one of its outputs is itself in the clock network
proc is_tree_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_clock_pin $iterm]} { return 1 }
    }
    return 0
}

# clock nets and their kind
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver port }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_clock_pin $iterm]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    if {$driver eq "port"} {
        set clock_port 0
        foreach bterm [$net getBTerms] {
            set pin [sta::find_pin [$bterm getName]]
            if {$pin ne "NULL" && [sta::is_clock $pin]} { set clock_port 1 }
        }
        if {!$clock_port} continue
    }
    set to_cells 0
    set to_sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_clock_pin $iterm]} continue
        if {[is_tree_cell [$iterm getInst]]} { incr to_cells } else { incr to_sinks }
    }
    if {$to_cells} {
        set kind trunk
    } elseif {$to_sinks} {
        set kind leaf
    } else {
        continue
    }
    if {$to_cells && $to_sinks} {
        puts "clock_trunk_layers: [$net getName] feeds both tree cells and clock pins, taken as trunk"
    }
    lappend nets [list $net $kind]
}
if {![llength $nets]} { fail "no clock net found" }

# wire by layer
set lengths {}
set unrouted {}
set below {}
foreach entry $nets {
    lassign $entry net kind
    set wire [$net getWire]
    if {$wire eq "NULL"} { lappend unrouted [$net getName]; continue }
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
        set class $kind
        if {$kind eq "trunk" && [$layer getRoutingLevel] < $floor_level} {
            set class access
            set near 0
            foreach box $pins {
                if {[$shape xMin] <= [$box xMax] + $reach && [$shape xMax] >= [$box xMin] - $reach &&
                    [$shape yMin] <= [$box yMax] + $reach && [$shape yMax] >= [$box yMin] - $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                set class below
                lappend below [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] [$layer getName] \
                    [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                    [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
            }
        }
        dict incr lengths "$class [$layer getName]" $length
    }
}

# report
set counts [dict create trunk 0 leaf 0]
foreach entry $nets { dict incr counts [lindex $entry 1] }
set report [open $::env(TRUNK_REPORT) w]
puts $report "clock wire by layer of [file tail $design], trunk floor $floor (trunk layers $floor-$ceiling)"
puts $report [format "clock nets: %d trunk, %d leaf" [dict get $counts trunk] [dict get $counts leaf]]
puts $report ""
puts $report [format "%-8s %-8s %12s" class layer length_um]
set totals [dict create trunk 0.0 access 0.0 below 0.0 leaf 0.0]
foreach key [lsort -dictionary [dict keys $lengths]] {
    lassign $key class layer
    set microns [expr {[dict get $lengths $key] / double($dbu)}]
    dict set totals $class [expr {[dict get $totals $class] + $microns}]
    puts $report [format "%-8s %-8s %12.2f" $class $layer $microns]
}
puts $report ""
foreach class {trunk access below leaf} {
    puts $report [format "%-8s %-8s %12.2f" $class total [dict get $totals $class]]
}
puts $report ""
puts $report "access: trunk wire below the floor within 3 um of one of the net's own pins"
foreach net $unrouted { puts $report "unrouted clock net $net" }
foreach line $below { puts $report "below the floor: $line" }
set passed [expr {![llength $below] && ![llength $unrouted] && [dict get $totals trunk] > 0}]
puts $report "result: [expr {$passed ? "pass" : "fail"}]"
close $report
puts [string trimright [read [set channel [open $::env(TRUNK_REPORT)]]]]
close $channel
if {!$passed} { exit 1 }
