source $::env(DESIGN_DIR)/plan.tcl
source $::env(DESIGN_DIR)/clock_trunk.tcl

# Both trunks are built here by hand, from the clock pins on the north edge down the middle channel
# to the centre of the spine, then east and west along it. Segments longer than the span get
# repeaters spaced evenly, so that the two sides of each trunk stay alike. The tree builder then
# grows the register trees under the taps, and the tiles' clock pins hang on taps of their own.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
if {$trunk_master eq "NULL"} { error "cts_prepare.tcl: no cell $::env(CLOCK_TRUNK_CELL)" }
set ::span [expr {round($::env(CLOCK_TRUNK_SPAN) * $dbu)}]
set ::trunk_master $trunk_master
foreach name {site row_height die_height core_inset_y spine_middle} { set ::$name [set $name] }
set ::trunk_cells {}
set ::trunk_wires {}
set ::register_taps {}

proc place_cell {inst x y} {
    set master [$inst getMaster]
    set x [snap [expr {$x - [$master getWidth] / 2}] [$::site getWidth]]
    set y [snap [expr {$y - [$master getHeight] / 2}] $::row_height]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc trunk_cell {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
    place_cell $inst $x $y
    lappend ::trunk_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# a cell fed from a driver over a straight run, with repeaters where the run is longer than the span
proc trunk_run {driver name x y} {
    lassign [lindex $driver 1] from_x from_y
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set pieces [expr {max(1, int(ceil(double($length) / $::span)))}]
    set net [lindex $driver 0]
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set share [expr {double($piece) / $pieces}]
        set repeater [trunk_cell ${name}_repeater$piece [expr {round($from_x + $share * ($x - $from_x))}] \
            [expr {round($from_y + $share * ($y - $from_y))}]]
        [$repeater findITerm A] connect $net
        lappend ::trunk_wires $net
        set net [new_net ${name}_repeater${piece}_out]
        [$repeater findITerm Y] connect $net
    }
    set inst [trunk_cell $name $x $y]
    [$inst findITerm A] connect $net
    lappend ::trunk_wires $net
    set output [new_net ${name}_out]
    [$inst findITerm Y] connect $output
    list $output [list $x $y]
}

# register clock pins go to the tap nearest them along the spine
proc nearest_tap {iterm taps} {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance 0
    foreach {tap tap_x} $taps {
        if {$best eq "" || abs($x - $tap_x) < $distance} {
            set best $tap
            set distance [expr {abs($x - $tap_x)}]
        }
    }
    return $best
}

# entry at the pin and the way down the middle channel to the spine centre
proc trunk_root {clock} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [expr {$::die_height - $::core_inset_y - $::row_height}]
    set net [$bterm getNet]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set entry_net [new_net ${clock}_port]
    foreach iterm $sinks { $iterm disconnect }
    set entry [trunk_cell ${clock}_entry $x $top]
    [$entry findITerm A] connect $net
    lappend ::trunk_wires $net
    [$entry findITerm Y] connect $entry_net
    set root [trunk_run [list $entry_net [list $x $top]] ${clock}_root $x $::spine_middle]
    list $root $sinks
}

# a tap of its own for each kind of sink at a place, so that each kind can be delayed on its own
# once the trees stand: registers, clock gates and tiles
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# port registers: those within a few cells of an input port, and the clock gates whose registers are
# mostly such; they get taps of their own, which the tree clocks ahead of the rest (see cts_finish.tcl)
set ::port_registers {}
set front {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getName] in {scan_en core_rst_n fabric_rst_n core_clk fabric_clk}} continue
    lappend front [$bterm getNet]
}
for {set level 0} {$level < $::env(PORT_REGISTER_LEVELS) && [llength $front]} {incr level} {
    set next {}
    for {set at 0} {$at < [llength $front]} {incr at} {
        set net [lindex $front $at]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $cell]} {
                dict set ::port_registers [$inst getName] 1
            } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $cell]} {
                # repeaters and port buffers count as no level
                set same [regexp {^(BUF|INV|HB)} $cell]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        if {$same} { lappend front [$output getNet] } else { lappend next [$output getNet] }
                    }
                }
            }
        }
    }
    set front $next
}
proc port_gate {inst} {
    set gated 0
    set ports 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        incr gated
        if {[dict exists $::port_registers [[$iterm getInst] getName]]} { incr ports }
    }
    expr {$gated > 0 && $ports >= 0.75 * $gated}
}
proc sink_kind {inst} {
    if {[is_gate $inst]} { return [expr {[port_gate $inst] ? "port_gates" : "gates"}] }
    expr {[dict exists $::port_registers [$inst getName]] ? "port_registers" : "registers"}
}

# Sinks go to the nearest tap of their kind along the spine. Only taps that get sinks are built,
# each from its parent, a list of {kind name x parent}.
proc build_taps {sinks plan} {
    set by_tap {}
    foreach iterm $sinks {
        set kind [sink_kind [$iterm getInst]]
        lassign [[$iterm getInst] getLocation] x
        set best ""
        foreach entry $plan {
            lassign $entry tap_kind name tap_x
            if {$tap_kind ne $kind} continue
            if {$best eq "" || abs($x - $tap_x) < $distance} {
                set best $name
                set distance [expr {abs($x - $tap_x)}]
            }
        }
        dict lappend by_tap $best $iterm
    }
    foreach entry $plan {
        lassign $entry kind name x parent
        if {![dict exists $by_tap $name]} continue
        set tap [lindex [trunk_run $parent $name $x $::spine_middle] 0]
        foreach iterm [dict get $by_tap $name] { $iterm connect $tap }
        lappend ::register_taps $tap
    }
}

# core clock: root, one branch for each half, taps at each column
# The branch stands between its two columns, so every column is as far from the root as the others.
set column_x {}
dict for {index inst} $tiles {
    if {$index >= 4} continue
    set box [[$inst findITerm core_clk] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
lassign [trunk_root core_clk] root sinks
set tile_taps {}
set plan {}
foreach side {west east} columns_of_side {{0 1} {2 3}} {
    set branch_x [expr {([lindex $column_x [lindex $columns_of_side 0]] + [lindex $column_x [lindex $columns_of_side 1]]) / 2}]
    set branch [trunk_run $root core_clk_$side $branch_x $spine_middle]
    foreach column $columns_of_side {
        set x [lindex $column_x $column]
        set tap [trunk_run $branch core_clk_column$column $x $spine_middle]
        dict set tile_taps $column [lindex [trunk_run $tap core_clk_tiles$column $x $spine_middle] 0]
        foreach kind {registers gates port_registers port_gates} { lappend plan [list $kind core_clk_$kind$column $x $tap] }
    }
}
set register_sinks {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $tile_master} {
        regexp {u_tile(\d+)$} [$inst getName] -> index
        $iterm connect [dict get $tile_taps [expr {$index % 4}]]
    } else {
        lappend register_sinks $iterm
    }
}
build_taps $register_sinks $plan

# fabric clock: root and taps at each feedthrough stage and at the root for the reset registers
lassign [trunk_root fabric_clk] root sinks
set plan {}
foreach side {west middle east} {
    if {$side eq "middle"} {
        set x [lindex $root 1 0]
    } else {
        set region [$block findRegion feedthrough_$side]
        if {$region eq "NULL"} { error "cts_prepare.tcl: no region feedthrough_$side" }
        set box [lindex [$region getBoundaries] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach kind {registers gates port_registers port_gates} { lappend plan [list $kind fabric_clk_${kind}_$side $x $root] }
}
build_taps $sinks $plan

# trunk kept as built
foreach inst $::trunk_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net $::trunk_wires { set_dont_touch [sta::find_net [$net getName]] }
route_on_layers [join $::trunk_layers -] [lmap net $::trunk_wires { sta::find_net [$net getName] }]
detailed_placement
set port_units {}
foreach name [dict keys $::port_registers] { dict incr port_units [lindex [split $name .] 0] }
puts "cts_prepare: port registers [dict size $::port_registers], by unit $port_units"
puts "cts_prepare: [llength $::trunk_cells] trunk cells, [llength $::trunk_wires] trunk nets, [llength $::register_taps] register taps"

# tree builder on the register taps and behind the clock gates they feed
set tree_nets [lmap net $::register_taps { $net getName }]
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "cts_prepare: trees on [llength $tree_nets] nets"
