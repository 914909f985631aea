# the design repair on the feedthrough's long segment once more, on the final placement with the segment's
# repeaters taken out: how many it adds per bit under the flow's estimate and under other settings
# WHATIF_VARIANT: flow (as the flow repairs after placement), layers (segment nets held to M6-M7 first),
# m6 or m7 (signal wires estimated as that layer), margin (10% slew margin, as after global route), length
# (-max_wire_length WHATIF_LENGTH um), m6length (both), light (wires of a tenth of the resistance and capacitance
# and less, to tell a rule of length from one of slew), plan (WHATIF_PLAN "CELL COUNT" on each bit's line, one
# beside the west stage and the rest evenly spaced, with no repair, wires estimated as WHATIF_LAYER)
foreach name {WHATIF_VARIANT WHATIF_DATA WHATIF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts stderr "feedthrough_repair: $name is not set"; exit 1 }
}
set variant $::env(WHATIF_VARIANT)
if {$variant ni {flow layers m6 m7 margin length m6length light plan}} { puts stderr "feedthrough_repair: unknown variant $variant"; exit 1 }
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(ROUTER_HOOKS_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the placement stage: no signal wiring
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# the long segment's repeaters, from the measurement of the layout
set repeaters {}
set channel [open $::env(WHATIF_DATA)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "cell" || [lindex $fields 2] ne "west_to_east"} continue
    if {![regexp {^(BUF|INV|HB)} [lindex $fields 5]]} continue
    lappend repeaters [lindex $fields 4]
}
close $channel
set cells [get_cells $repeaters]
if {[llength $cells] != [llength $repeaters] || ![llength $repeaters]} {
    puts stderr "feedthrough_repair: [llength $repeaters] repeaters listed, [llength $cells] found"
    exit 1
}
set before [llength [$block getInsts]]
remove_buffers $cells
set removed [expr {$before - [llength [$block getInsts]]}]
if {$removed != [llength $repeaters]} {
    puts stderr "feedthrough_repair: remove_buffers took out $removed cells for [llength $repeaters] repeaters"
    exit 1
}

# the segment's nets, west stage output to the east stage's input logic
proc segment_net {bit} {
    set inst [$::block findInst "u_feedthrough_west.out_data_n\\\[$bit\\\]\$_SDFF_PP1_"]
    if {$inst eq "NULL"} { set inst [$::block findInst "u_feedthrough_west.out_data_n\[$bit\]\$_SDFF_PP1_"] }
    if {$inst eq "NULL"} { puts stderr "feedthrough_repair: no west stage of bit $bit"; exit 1 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    puts stderr "feedthrough_repair: west stage of bit $bit drives nothing"
    exit 1
}
set nets {}
for {set bit 0} {$bit < 520} {incr bit} { lappend nets [segment_net $bit] }

if {$variant eq "layers"} {
    route_on_layers M6-M7 [lmap net $nets { sta::find_net [$net getName] }]
} elseif {$variant eq "light"} {
    set_wire_rc -signal -resistance 0.001 -capacitance 0.01
} elseif {$variant in {m6 m7 m6length}} {
    set_wire_rc -signal -layer [string toupper [string range $variant 0 1]]
}
# a planned chain: the east-most load of each segment net moves to the last of COUNT buffers on the straight line,
# the first of them beside the driver, since a flip-flop's output can't drive a long hop; the other loads (a scan
# hop, the scan output's port buffer) stay on the first net
proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {$variant eq "plan"} {
    lassign $::env(WHATIF_PLAN) cell count
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { puts stderr "feedthrough_repair: no cell $cell"; exit 1 }
    set_wire_rc -signal -layer $::env(WHATIF_LAYER)
    set index 0
    foreach net $nets {
        set driver ""
        set far ""
        set far_distance -1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        lassign [center $driver] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [center $iterm] x y
            if {$x > $far_distance} { set far $iterm; set far_distance $x }
        }
        lassign [center $far] x1 y1
        set previous $net
        for {set step 1} {$step <= $count} {incr step} {
            set buffer [odb::dbInst_create $block $master plan_[incr index]]
            $buffer setLocation [expr {round($x0 + ($x1 - $x0) * ($step - 1) / double($count))}] \
                [expr {round($y0 + ($y1 - $y0) * ($step - 1) / double($count))}]
            $buffer setPlacementStatus PLACED
            set next [odb::dbNet_create $block plan_net_$index]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $next
            set previous $next
        }
        $far disconnect
        $far connect $previous
    }
}
estimate_parasitics -placement
if {$variant eq "plan"} {
} elseif {$variant eq "margin"} {
    repair_design -slew_margin 10 -cap_margin 10
} elseif {$variant in {length m6length}} {
    repair_design -max_wire_length $::env(WHATIF_LENGTH)
} else {
    repair_design
}

# repeaters from each west stage forward to the first cell that is no repeater
set out [open $::env(WHATIF_OUT) w]
for {set bit 0} {$bit < 520} {incr bit} {
    set net [segment_net $bit]
    set count 0
    set masters {}
    set area 0.0
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { set next $inst }
        }
        if {$next eq ""} break
        incr count
        set master [$next getMaster]
        lappend masters [$master getName]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set net ""
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} break
    }
    puts $out [join [list $bit $count [format %.4f $area] [join $masters ,]] \t]
}
close $out

# slews along the segment and setup into the east stage, on the same estimate
set pins [get_pins -of_objects [get_cells u_feedthrough_east.*] -filter "name == D"]
set worst 1e9
foreach path [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
}
set slews {}
set named {}
set over {}
for {set bit 0} {$bit < 520} {incr bit} {
    set net [segment_net $bit]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            with_output_to_variable text [list report_slews -corner slow -digits 2 $pin]
            if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
                lappend slews [expr {max($rise, $fall)}]
                lappend named [list [expr {max($rise, $fall)}] [get_full_name $pin] $bit]
                if {max($rise, $fall) > 80} { lappend over [list [get_full_name $pin] [expr {max($rise, $fall)}]] }
            }
            if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
    }
}
set slews [lsort -real $slews]
set summary [open $::env(WHATIF_OUT).timing w]
puts $summary [format "setup slack slow into the east stage %.1f ps; segment input slews median %.1f, p90 %.1f, max %.1f ps over %d pins" \
    $worst [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews [expr {9 * [llength $slews] / 10}]] [lindex $slews end] [llength $slews]]
puts $summary "pins over 80 ps: [llength $over]"
foreach item [lrange $over 0 19] { puts $summary "  $item" }
puts $summary "largest: [lrange [lsort -real -decreasing -index 0 $named] 0 5]"
close $summary
puts "feedthrough_repair: $variant, $removed repeaters taken out and the repair run again"
