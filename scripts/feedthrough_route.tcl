# the top's global route and its first design repair once more, from the clock tree stage: the layers of the
# feedthrough's long segment, its slews on the global routes and the repeaters that the repair adds to it
# GRT_VARIANT: flow (as the flow routes), layers (the segment's nets held to M6-M7 first), upper (held to M4-M7)
foreach name {GRT_VARIANT GRT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts stderr "feedthrough_route: $name is not set"; exit 1 }
}
set variant $::env(GRT_VARIANT)
if {$variant ni {flow layers upper}} { puts stderr "feedthrough_route: unknown variant $variant"; exit 1 }
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(ROUTER_HOOKS_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the long segment: from each west stage forward through repeaters to the first other cell
proc segment_nets {bit} {
    set inst [$::block findInst "u_feedthrough_west.out_data_n\\\[$bit\\\]\$_SDFF_PP1_"]
    if {$inst eq "NULL"} { set inst [$::block findInst "u_feedthrough_west.out_data_n\[$bit\]\$_SDFF_PP1_"] }
    if {$inst eq "NULL"} { puts stderr "feedthrough_route: no west stage of bit $bit"; exit 1 }
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    set nets {}
    while {$net ne ""} {
        lappend nets $net
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        set net ""
        foreach iterm [$next getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return $nets
}
proc repeaters_of {bit} { expr {[llength [segment_nets $bit]] - 1} }
proc repeater_area {} {
    set area 0.0
    for {set bit 0} {$bit < 520} {incr bit} {
        foreach net [lrange [segment_nets $bit] 1 end] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set master [[$iterm getInst] getMaster]
                    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
                }
            }
        }
    }
    return [format %.1f $area]
}

set all_nets {}
set area_before [repeater_area]
set before 0
for {set bit 0} {$bit < 520} {incr bit} {
    set nets [segment_nets $bit]
    incr before [expr {[llength $nets] - 1}]
    lappend all_nets {*}$nets
}

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DESIGN_DIR)/global_route.tcl
if {$variant in {layers upper}} {
    route_on_layers [expr {$variant eq "layers" ? "M6-M7" : "M4-M7"}] [lmap net $all_nets { sta::find_net [$net getName] }]
}
global_route -congestion_report_file $::env(GRT_OUT).congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# guides by layer and slews on the global routes, before the repair
set out [open $::env(GRT_OUT) w]
set lengths [dict create]
foreach net $all_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set along [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
        dict incr lengths $layer $along
    }
}
dict for {layer length} $lengths { puts $out [join [list guide $layer [format %.1f [expr {double($length) / $dbu}]]] \t] }
foreach net $all_nets {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text [list report_slews -corner slow -digits 2 $pin]
        if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            set worst [expr {max($worst, $rise, $fall)}]
        }
    }
    puts $out [join [list slew [$net getName] [format %.2f $worst]] \t]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
set after 0
for {set bit 0} {$bit < 520} {incr bit} { incr after [repeaters_of $bit] }
puts $out [join [list repeaters $before $after $area_before [repeater_area]] \t]
close $out
puts "feedthrough_route: $variant, repeaters on the long segment $before before the repair and $after after"
