# feedthrough bits of a routed top: the cells, nets, wire and slews of each segment, and the use of the
# spine's M4, M6 and M7 by kind of net
foreach name {MEASURE_SPEF MEASURE_DATA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts stderr "feedthrough_measure: $name is not set"; exit 1 }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {![file isfile $::env(MEASURE_SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(MEASURE_SPEF)
}
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(MEASURE_SPEF) }
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data [open $::env(MEASURE_DATA) w]
proc record {args} { puts $::data [join $args \t] }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc fail {message} {
    puts stderr "feedthrough_measure: $message"
    exit 1
}

proc slew_at {pin_name corner} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} { set pin [get_ports $pin_name] }
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        fail "no $corner slew at $pin_name: $text"
    }
    format %.2f [expr {max($rise, $fall)}]
}

proc wire_capacitance {net_name} {
    with_output_to_variable text [list report_net -corner slow -digits 4 $net_name]
    if {![regexp {Wire capacitance: ([-0-9.]+)} $text -> value]} { fail "no wire capacitance of $net_name" }
    return $value
}

proc wire_by_layer {net} {
    set lengths [dict create]
    set vias 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $lengths $vias] }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} { incr vias; continue }
        set length [expr {abs(([$shape xMax] - [$shape xMin]) - ([$shape yMax] - [$shape yMin]))}]
        dict incr lengths [[$shape getTechLayer] getName] $length
    }
    list $lengths $vias
}

proc is_flop {inst} { return [[$inst getMaster] isSequential] }

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        lappend inputs $iterm
    }
    return $inputs
}

# cells back from a load pin to a start that matches: a port name or a flop name, through at most depth cells
proc trace_back {iterm_or_net kind pattern depth} {
    set net $iterm_or_net
    set driver [driver_of $net]
    if {![llength $driver]} { return {} }
    lassign $driver type object
    if {$type eq "port"} {
        if {$kind eq "port" && [regexp $pattern [$object getName]]} { return [list [list start [$object getName] $net]] }
        return {}
    }
    set inst [$object getInst]
    if {[is_flop $inst]} {
        if {$kind eq "flop" && [regexp $pattern [$inst getName]]} { return [list [list start $object $net]] }
        return {}
    }
    if {$depth == 0} { return {} }
    foreach input [signal_inputs $inst] {
        set found [trace_back [$input getNet] $kind $pattern [expr {$depth - 1}]]
        if {[llength $found]} { return [concat $found [list [list cell $input $object $net]]] }
    }
    return {}
}

proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc place_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_place {name} {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one segment of one bit: its end, its cells from the start, and each net on the way
proc measure {bit segment end_net end_name end_place kind pattern} {
    set steps [trace_back $end_net $kind $pattern 40]
    if {![llength $steps]} { fail "bit $bit $segment: no start matching $pattern behind $end_name" }
    set start [lindex $steps 0]
    if {$kind eq "port"} {
        set start_name [lindex $start 1]
        set start_place [port_place $start_name]
    } else {
        set start_name [pin_name [lindex $start 1]]
        set start_place [place_of [lindex $start 1]]
    }
    record segment $bit $segment $start_name {*}$start_place $end_name {*}$end_place [expr {[llength $steps] - 1}]
    set order 0
    foreach step $steps {
        set net [lindex $step end]
        lassign [wire_by_layer $net] lengths vias
        set layers {}
        dict for {layer length} $lengths { lappend layers $layer [um $length] }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        record net $bit $segment $order [$net getName] $pins $vias [wire_capacitance [$net getName]] $layers
        if {[lindex $step 0] eq "cell"} {
            lassign $step - input output
            set inst [$input getInst]
            set master [$inst getMaster]
            record cell $bit $segment $order [$inst getName] [$master getName] {*}[place_of $input] \
                [format %.4f [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]] \
                [slew_at [pin_name $input] slow] [slew_at [pin_name $output] slow] \
                [slew_at [pin_name $input] fast] [slew_at [pin_name $output] fast]
        }
        incr order
    }
    record end $bit $segment $end_name [slew_at $end_name slow] [slew_at $end_name fast]
}

set bits 0
foreach inst [$block getInsts] {
    if {![regexp {^u_feedthrough_east\.out_data_n\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    incr bits
    set d [$inst findITerm D]
    measure $bit west_to_east [$d getNet] [pin_name $d] [place_of $d] flop {^u_feedthrough_west\.}
}

# the ports' side: west stage D back to ft_in_data, ft_out_data back to the east stage
foreach inst [$block getInsts] {
    if {![regexp {^u_feedthrough_west\.out_data_n\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    set d [$inst findITerm D]
    measure $bit in_to_west [$d getNet] [pin_name $d] [place_of $d] port {^ft_in_data}
}
foreach bterm [$block getBTerms] {
    if {![regexp {^ft_out_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
    measure $bit east_to_out [$bterm getNet] [$bterm getName] [port_place [$bterm getName]] flop {^u_feedthrough_east\.}
}
if {$bits != 520} { fail "$bits east-stage flip-flops, not 520" }

# clock trunk nets: those that drive a clock cell, as clock_trunk_layers.tcl counts them
proc is_clock_pin {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    expr {$pin ne "NULL" && [sta::is_clock $pin]}
}
proc is_tree_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_clock_pin $iterm]} { return 1 }
    }
    return 0
}
set kind_of [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set clock 0
    set trunk 0
    foreach iterm [$net getITerms] {
        if {![is_clock_pin $iterm]} continue
        set clock 1
        if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} { set trunk 1 }
    }
    if {$trunk} {
        dict set kind_of [$net getName] trunk
    } elseif {$clock} {
        dict set kind_of [$net getName] clock_leaf
    }
}

# wires in the spine on M4, M6 and M7, each with its net's kind; supply straps apart
set spine_low [expr {round(177.39 * $dbu)}]
set spine_high [expr {round(273.51 * $dbu)}]
if {[info exists ::env(SPINE_LOW)]} {
    set spine_low [expr {round($::env(SPINE_LOW) * $dbu)}]
    set spine_high [expr {round($::env(SPINE_HIGH) * $dbu)}]
}
set feedthrough_nets [dict create]
set channel [open $::env(MEASURE_DATA) r]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net"} { dict set feedthrough_nets [lindex $fields 4] [lindex $fields 2] }
}
close $channel
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M4 M6 M7}} continue
                if {[$box yMax] < $spine_low || [$box yMin] > $spine_high} continue
                record strap $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $feedthrough_nets $name]} {
        set kind feedthrough_[dict get $feedthrough_nets $name]
    } elseif {[dict exists $kind_of $name]} {
        set kind [dict get $kind_of $name]
    } else {
        set kind other
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M4 M5 M6 M7}} continue
        if {[$shape yMax] < $spine_low || [$shape yMin] > $spine_high} continue
        record shape $kind $name $layer [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]
    }
}

# tracks of the spine layers
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    record tracks $name [$layer getDirection] [um [$layer getPitch]] [um [$layer getWidth]] [llength $tracks] \
        [um [lindex $tracks 0]] [um [lindex $tracks end]]
    foreach rule [$block getNonDefaultRules] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        record ndr [$rule getName] $name [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]]
    }
}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { record net_rule [$net getName] [$rule getName] }
}
set box [$block getDieArea]
record die [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
close $data
puts "feedthrough_measure: $bits bits measured"
