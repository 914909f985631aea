# The top's hand-off views tried as chip integration would: in a fresh session, the top's abstract (LEF) and
# one timing view (Liberty) are read with the kit's technology and cells into an empty design that holds one
# instance of the block, and nothing of the project's layout or constraints.
#   1. The abstract's pins must match the top's ports, by name, edge and layer, as the routed DEF has them.
#   2. The functional ports are timed from the view against the budgets of the specification: inputs arrive
#      at most 400 ps (row streams, m_line_tready) or 500 ps (feedthrough) after the edge and outputs are
#      taken 500 ps before the next one, and both may change at the edge itself, counted from the mean clock
#      arrival at the block's registers, which the view gives as the clock tree paths at its clock pins.
# Settings: VIEW_LEF, VIEW_LIB, TOP_DEF, VIEW_CORNER (slow, typical or fast), TRY_REPORT. Exits 1 on a miss
# and when anything is missing or cannot be read.

proc fail {message} {
    puts stderr "try_views: $message"
    exit 1
}
foreach name {VIEW_LEF VIEW_LIB TOP_DEF VIEW_CORNER TRY_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {VIEW_LEF VIEW_LIB TOP_DEF} {
    if {![file isfile $::env($name)]} { fail "no file $::env($name)" }
}
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set misses {}
set lines {}
proc note {text} {
    lappend ::lines $text
    puts "try_views: $text"
}

# the kit's technology and cells, then the block's abstract and view
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEW_LEF)
set date_codes {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {group code} $date_codes {
    set suffix [expr {$group eq "SEQ" ? ".lib" : ".lib.gz"}]
    set library $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${kit_corner}_nldm_${code}$suffix
    if {![file isfile $library]} { fail "no library $library" }
    read_liberty $library
}
read_liberty $::env(VIEW_LIB)

set db [ord::get_db]
set master [$db findMaster bfp_top]
if {$master eq "NULL"} { fail "the abstract holds no bfp_top" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note [format "abstract: bfp_top %.3f x %.3f um, %d pins" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [llength [$master getMTerms]]]

# edge and layer of a box on the block's outline
proc edge_of {x0 y0 x1 y1 width height} {
    if {$x0 <= 0} { return W }
    if {$x1 >= $width} { return E }
    if {$y0 <= 0} { return S }
    if {$y1 >= $height} { return N }
    return inside
}

# pins of the abstract
set abstract {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} continue
    set places {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend places "[edge_of [$box xMin] [$box yMin] [$box xMax] [$box yMax] $width $height]/[[$box getTechLayer] getName]"
        }
    }
    dict set abstract [$mterm getName] [lsort -unique $places]
}

# ports of the routed top, from its DEF's PINS section
set channel [open $::env(TOP_DEF)]
set def [read $channel]
close $channel
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $def -> dx0 dy0 dx1 dy1]} { fail "no DIEAREA in the DEF" }
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def -> def_dbu]} { fail "no UNITS in the DEF" }
set start [string first "\nPINS " $def]
set end [string first "\nEND PINS" $def]
if {$start < 0 || $end < 0} { fail "no PINS section in the DEF" }
set routed {}
foreach entry [lrange [split [string range $def $start $end] ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} continue
    set places {}
    foreach {layer_match layer lx0 ly0 lx1 ly1} [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry] {
        if {![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> px py orient]} { fail "pin $name is not placed" }
        if {$orient ni {N FS}} { fail "pin $name has orientation $orient, which this check does not turn" }
        set sign [expr {$orient eq "FS" ? -1 : 1}]
        set ax0 [expr {$px + $lx0}]
        set ax1 [expr {$px + $lx1}]
        set ay0 [expr {$py + $sign * $ly0}]
        set ay1 [expr {$py + $sign * $ly1}]
        set scale [expr {double($dbu) / $def_dbu}]
        lappend places "[edge_of [expr {min($ax0, $ax1) * $scale}] [expr {min($ay0, $ay1) * $scale}] \
            [expr {max($ax0, $ax1) * $scale}] [expr {max($ay0, $ay1) * $scale}] $width $height]/$layer"
    }
    if {![llength $places]} { fail "pin $name of the DEF has no shape" }
    dict set routed [string map {\\ ""} $name] [lsort -unique $places]
}

set matched 0
dict for {name places} $routed {
    if {![dict exists $abstract $name]} {
        lappend misses "port $name of the routed top has no pin in the abstract"
        continue
    }
    if {[dict get $abstract $name] ne $places} {
        lappend misses "pin $name: [dict get $abstract $name] in the abstract, $places in the routed top"
        continue
    }
    incr matched
}
dict for {name places} $abstract {
    if {![dict exists $routed $name]} { lappend misses "pin $name of the abstract is no port of the routed top" }
}
set by_place {}
dict for {name places} $abstract {
    foreach place $places { dict incr by_place $place }
}
note "pins: $matched of [dict size $routed] ports match by name, edge and layer"
dict for {place count} [lsort -stride 2 -index 0 $by_place] {
    note "pins on $place: $count"
}

# an empty design: one instance of the block, every pin on a port of the same name
set buses {}
foreach name [dict keys $abstract] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict set buses $base [expr {max([expr {[dict exists $buses $base] ? [dict get $buses $base] : 0}], $index)}]
    } else {
        dict set buses $name -1
    }
}
set wrapper [file join [file dirname $::env(TRY_REPORT)] try_views_chip.v]
set channel [open $wrapper w]
puts $channel "module chip ([join [dict keys $buses] {, }]);"
foreach base [dict keys $buses] {
    set mterm [$master findMTerm [expr {[dict get $buses $base] < 0 ? $base : "$base\[0\]"}]]
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    set range [expr {[dict get $buses $base] < 0 ? "" : "\[[dict get $buses $base]:0\] "}]
    puts $channel "  $direction $range$base;"
}
puts $channel "  bfp_top u_block ([join [lmap base [dict keys $buses] { string cat ".$base\($base\)" }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design chip
note "empty design: chip with one bfp_top, linked to the view [file tail $::env(VIEW_LIB)]"

# clock tree paths of the view at each clock pin: the mean arrival at the block's registers
proc view_insertion {clock} {
    set channel [open $::env(VIEW_LIB)]
    set liberty [read $channel]
    close $channel
    set at [string first "pin($clock)" $liberty]
    if {$at < 0} { set at [string first "pin(\"$clock\")" $liberty] }
    if {$at < 0} { fail "no pin $clock in the view" }
    set values {}
    foreach kind {min max} {
        set arc [string first "timing_type : ${kind}_clock_tree_path" $liberty $at]
        if {$arc < 0} { fail "no ${kind}_clock_tree_path at $clock in the view" }
        if {![regexp {cell_rise\(\w+\)\s*\{\s*(?:index_1\("[^"]*"\);\s*)?values\("([^"]+)"\)} \
                [string range $liberty $arc [expr {$arc + 800}]] -> table]} {
            fail "no rising ${kind}_clock_tree_path values at $clock"
        }
        lappend values [lindex [split $table ,] 0]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# clocks at the chip's ports, and port budgets against the mean arrival at the block's registers
# clock: period, setup and hold uncertainty (the specification's Clocks and resets), budgets
set budgets {
    core_clk {1000.0 30 10} {{s_row* 400 input} {m_line_tready 400 input} {s_row*_tready 500 output} {m_line_* 500 output}}
    fabric_clk {1111.0 27 10} {{ft_in_data* 500 input} {ft_out_data* 500 output}}
}
set ports_timed 0
foreach {clock settings rows} $budgets {
    lassign $settings period setup_uncertainty hold_uncertainty
    set insertion [view_insertion $clock]
    note [format "%s: %.1f ps period, mean arrival at the block's registers %.1f ps after its clock pin" $clock $period $insertion]
    create_clock -name $clock -period $period [get_ports $clock]
    create_clock -name ${clock}_registers -period $period
    set_clock_latency $insertion [get_clocks ${clock}_registers]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks [list $clock ${clock}_registers]]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks [list $clock ${clock}_registers]]
    foreach row $rows {
        lassign $row pattern budget direction
        set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
        set ports [lsearch -all -inline -glob [lmap port $ports { get_full_name $port }] $pattern]
        if {![llength $ports]} { fail "no $direction port matches $pattern" }
        set objects [get_ports $ports]
        if {$direction eq "input"} {
            set_input_delay -clock ${clock}_registers -max $budget $objects
            set_input_delay -clock ${clock}_registers -min 0 $objects
        } else {
            set_output_delay -clock ${clock}_registers -max $budget $objects
            set_output_delay -clock ${clock}_registers -min 0 $objects
        }
        incr ports_timed [llength $ports]
    }
}
set_load 10 [all_outputs]
# The view's arcs count from the block's clock pins, with the block's own tree inside them, which the
# reader takes as such only for a propagated clock: with an ideal clock at the pin it takes the tree's
# delay off once more (a port setup slack of -406.6 ps at the slow corner where the propagated clock
# gives +182.6 ps).
set_propagated_clock [get_clocks {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
note "port budgets on $ports_timed ports"

set worst [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {![string is double -strict $worst] || ![string is double -strict $worst_hold]} { fail "no port path was timed" }
set worst [sta::time_sta_ui $worst]
set worst_hold [sta::time_sta_ui $worst_hold]
note [format "%s corner: port setup WNS %.1f ps, port hold WNS %.1f ps" $corner $worst $worst_hold]
with_output_to_variable text [list report_checks -path_delay max -group_path_count 1 -format full -digits 1]
foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint):} $line]} { note "worst setup path [string trim $line]" }
}
if {$worst < 0} { lappend misses [format "port setup WNS %.1f ps" $worst] }
if {$worst_hold < 0} { lappend misses [format "port hold WNS %.1f ps" $worst_hold] }

foreach miss [lrange $misses 0 19] {
    note "MISS $miss"
}
note "bfp_top views at $corner: [llength $misses] misses"
set channel [open $::env(TRY_REPORT) w]
puts $channel [join $lines \n]
close $channel
if {[llength $misses]} { exit 1 }
exit 0
