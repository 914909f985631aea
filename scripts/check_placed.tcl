# placed tile against the floorplan, scan and routing targets of the specification
# Runs in the flow's setting on 3_place.odb; every miss is printed as "MISS:" and the run then exits 1.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

set misses 0
proc miss {text} {
    global misses
    if {$misses < 40} { puts "MISS: $text" }
    incr misses
}
proc pass {text} { puts "PASS: $text" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# constraints read afresh: no endpoint without a check, no name that matches nothing
read_sdc $::env(SDC_FILE)
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops

# utilization: standard cells with taps, no fill or decap, and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set spare_flops 0
set used_flops {}
set plain_flops 0
set free_spares 0
set used_spares {}

# a spare is free while every input but CLK is on its island's tie-low net and its output is open, and the
# tie-low cell while it drives that net; a used spare is counted as the cell it now is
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

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    set free [spare_free $inst]
    if {$free} {
        incr free_spares
    } elseif {[string match spare_* [$inst getName]]} {
        lappend used_spares [$inst getName]
    }
    if {[string match SDFH* [$master getName]]} {
        if {$free} { incr spare_flops } else { incr flops }
        if {!$free && [string match spare_* [$inst getName]]} { lappend used_flops [$inst getName] }
    }
    if {[string match DFF* [$master getName]]} { incr plain_flops }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(TILE_UTILIZATION)
if {$utilization > $target} {
    miss [format "utilization %.1f%% above the %s%% target" $utilization $target]
} elseif {$utilization < $target - 15} {
    miss [format "utilization %.1f%% far below the %s%% target: the outline is oversized" $utilization $target]
} else {
    pass [format "utilization %.1f%% (target %s%%)" $utilization $target]
}

# macros: inside the core, no overlap, planned orientations, pins toward the logic
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set expected [dict create \
    fakeram_256x64,south {MY R0 MY R0} fakeram_256x64,north {R180 MX R180 MX} \
    fakeregfile_64x64,south {MY R0 MY R0}]
set rows [dict create]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        miss "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set side [expr {([$box yMin] + [$box yMax]) / 2 < $middle_y ? "south" : "north"}]
    dict lappend rows [[$inst getMaster] getName],$side [list [$box xMin] [$inst getOrient] [$inst getName]]
}
foreach one $macros {
    foreach other $macros {
        if {$one eq $other} continue
        set a [$one getBBox]
        set b [$other getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            miss "macros [$one getName] and [$other getName] overlap"
        }
    }
}
dict for {key row} $expected {
    if {![dict exists $rows $key]} { miss "no macros in the row $key"; continue }
    set found [lmap entry [lsort -integer -index 0 [dict get $rows $key]] { lindex $entry 1 }]
    if {$found ne $row} {
        miss "row $key has orientations $found, planned $row"
    } else {
        pass "row $key placed $found"
    }
}

# keep-outs: no standard cell within the halo beside a macro
set halo [expr {round($::env(MACRO_KEEPOUT_UM) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set around [$macro getBBox]
        if {[$box xMax] > [$around xMin] - $halo && [$box xMin] < [$around xMax] + $halo &&
            [$box yMax] > [$around yMin] - $halo && [$box yMin] < [$around yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { miss "cell [$inst getName] within the keep-out of [$macro getName]" }
        }
    }
}
if {$intruders == 0} { pass "no cell within $::env(MACRO_KEEPOUT_UM) um of a macro" } else { miss "$intruders cells in keep-outs" }

# pins: every signal pin on the spine-facing (south) edge, the clock in its middle, none above the top layer
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set off_edge 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                incr off_edge
                if {$off_edge <= 5} { miss "pin [$bterm getName] is not on the south edge" }
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { miss "pin [$bterm getName] above $::env(MAX_ROUTING_LAYER)" }
        }
    }
}
if {$off_edge == 0} { pass "every signal pin on the south edge" }
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set middle_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($clock_x - $middle_x) > 5.0} { miss [format "clock pin %.1f um from the middle of the edge" [expr {$clock_x - $middle_x}]] }

# bank pins: address and enables of every bank within reach of the probe window's registers
set reach [expr {[info exists ::env(MACRO_PIN_REACH_UM)] ? $::env(MACRO_PIN_REACH_UM) : 70}]
set window_points {}
foreach inst [$block getInsts] {
    if {![string match window.* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend window_points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set window_count [expr {[llength $window_points] / 2}]
set banks [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]} }]
if {$window_count == 0} {
    miss "no window registers found"
} elseif {[llength $banks] != 8} {
    miss "[llength $banks] banks of fakeram_256x64, planned 8"
} else {
    set sum_x 0
    set sum_y 0
    foreach {x y} $window_points {
        incr sum_x $x
        incr sum_y $y
    }
    set centroid_x [expr {$sum_x / $window_count}]
    set centroid_y [expr {$sum_y / $window_count}]
    puts [format "window: %d registers, centroid at (%.1f, %.1f) um" $window_count [um $centroid_x] [um $centroid_y]]
    foreach bank $banks {
        set bank_name [string map {\\ ""} [$bank getName]]
        set pin_count 0
        set worst_nearest -1
        set worst_pin ""
        set centroid_low ""
        set centroid_high 0
        foreach iterm [$bank getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(addr_in\[[0-9]+\]|ce_in|we_in)$} $pin]} continue
            set shape [$iterm getBBox]
            set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set nearest ""
            foreach {x y} $window_points {
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            set to_centroid [expr {abs($centroid_x - $pin_x) + abs($centroid_y - $pin_y)}]
            if {$nearest > $worst_nearest} {
                set worst_nearest $nearest
                set worst_pin $pin
            }
            if {$centroid_low eq "" || $to_centroid < $centroid_low} { set centroid_low $to_centroid }
            if {$to_centroid > $centroid_high} { set centroid_high $to_centroid }
            incr pin_count
        }
        if {$pin_count != 10} {
            miss "bank $bank_name has $pin_count address and enable pins, expected 10"
            continue
        }
        set text [format "bank %s (%s): nearest window register at most %.1f um (%s), centroid %.1f to %.1f um, limit %s um" \
            $bank_name [$bank getOrient] [um $worst_nearest] $worst_pin [um $centroid_low] [um $centroid_high] $reach]
        if {[um $worst_nearest] > $reach} { miss $text } else { pass $text }
    }

    # loop slack at the slow corner, reported only
    estimate_parasitics -placement
    set loop_pins {}
    foreach pattern {addr_in* ce_in we_in} {
        lappend loop_pins {*}[get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name =~ $pattern"]
    }
    set loop_ends [find_timing_paths -path_delay max -corner slow -to $loop_pins -sort_by_slack -group_path_count 1]
    if {[llength $loop_pins] != 80 || ![llength $loop_ends]} {
        miss "[llength $loop_ends] setup paths to [llength $loop_pins] bank address and enable pins, planned 80 pins"
    } else {
        report_checks -path_delay max -corner slow -to $loop_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
        set loop_end [lindex $loop_ends 0]
        puts [format "loop slack at the slow corner: %.1f ps at %s" [get_property $loop_end slack] [get_full_name [get_property $loop_end endpoint]]]
    }
}

# supplies: every cell's supply pins on a supply net, and the pins on the top layer
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { miss "no supply net $name"; continue }
    set layers [lsort -unique [lmap pin [[lindex [$net getBTerms] 0] getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
    if {$layers ne $::env(SUPPLY_PIN_LAYER)} { miss "supply pins of $name on $layers, planned $::env(SUPPLY_PIN_LAYER)" }
}

# scan: every flip-flop a scan flip-flop, each in one chain from scan_in to scan_out
if {$plain_flops} { miss "$plain_flops flip-flops were not swapped for scan flip-flops" }
# the next scan input or scan_out port behind a net, through buffers and inverters that repair added
proc next_hop {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set following {}
        foreach one $frontier {
            foreach bterm [$one getBTerms] {
                if {[$bterm getName] eq $port} { return [list port $bterm] }
            }
            foreach iterm [$one getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend following $out }
                }
            }
        }
        set frontier $following
    }
    return {}
}
set chained 0
set spares_chained 0
set on_chain [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set reached ""
    while {$net ne "NULL" && $length <= $flops} {
        set hop [next_hop $net "scan_out\[$chain\]"]
        if {![llength $hop]} break
        lassign $hop kind object
        if {$kind eq "port"} { set reached [$object getName]; break }
        incr length
        if {[spare_free $object]} { incr spares_chained }
        dict set on_chain [$object getName] 1
        set net [[$object findITerm QN] getNet]
    }
    if {$reached eq ""} {
        miss "chain $chain does not reach scan_out\[$chain\] (broken after $length flip-flops)"
    } else {
        pass "chain $chain: $length flip-flops"
    }
    incr chained $length
}
set chained [expr {$chained - $spares_chained}]
if {$chained != $flops} { miss "$chained flip-flops in chains of $flops scan flip-flops" } else { pass "$flops flip-flops in the chains" }
if {$spares_chained} {
    miss "$spares_chained of $spare_flops free spare flip-flops in chains"
} else {
    pass "free spare flip-flops: $spare_flops, on no chain; used spare flip-flops: [llength $used_flops], counted as scan flip-flops"
}
foreach name $used_flops {
    if {![dict exists $on_chain $name]} { miss "used spare flip-flop $name is on no chain" }
}
pass "spare cells: $free_spares free, [llength $used_spares] used[expr {[llength $used_spares] ? " ([join [lrange $used_spares 0 9] {, }])" : ""}]"

# routing layers of the flow
if {$::env(MAX_ROUTING_LAYER) ne $::env(PLANNED_TOP_LAYER)} {
    miss "flow routes up to $::env(MAX_ROUTING_LAYER), planned $::env(PLANNED_TOP_LAYER)"
}
if {![info exists ::env(LONGLIFE_TCL)] || ![file isfile $::env(LONGLIFE_TCL)]} {
    miss "no long-life run-time file"
} else {
    source $::env(LONGLIFE_TCL)
}

puts "placed checks: $misses misses"
if {$misses} { exit 1 }
