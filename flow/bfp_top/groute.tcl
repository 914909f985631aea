# global route of the placed top over the tile abstracts, with the use of each layer over the
# west pins and along the spine
# With GROUTE_STAGE set (5_1_grt), the flow's own global route of that stage is read and only
# the use of the layers is reported, now with both clock trunks in.
source $::env(SCRIPTS_DIR)/load.tcl
set reports $::env(REPORTS_DIR)
if {[info exists ::env(GROUTE_STAGE)]} {
    set stage $::env(GROUTE_STAGE)
    load_design $stage.odb $stage.sdc
    source $::env(DESIGN_DIR)/plan.tcl
    if {![grt::have_routes]} { error "groute.tcl: $stage.odb holds no global routes" }
    set summary [open $reports/${stage}_spine.rpt w]
} else {
    load_design 3_place.odb 3_place.sdc
    source $::env(DESIGN_DIR)/plan.tcl
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
    write_guides $::env(RESULTS_DIR)/groute.guide
    write_db $::env(RESULTS_DIR)/groute.odb
    write_def $::env(RESULTS_DIR)/groute.def

    # timing on the global routes
    estimate_parasitics -global_routing
    report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/groute_paths.rpt
    report_worst_slack -max -digits 1 > $reports/groute_summary.rpt
    report_tns -max -digits 1 >> $reports/groute_summary.rpt
    report_worst_slack -min -digits 1 >> $reports/groute_summary.rpt
    set summary [open $reports/groute_summary.rpt a]
}

# guides and supply straps by layer, as flat lists of boxes
set guides {}
set straps {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict lappend guides [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend straps [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Use of a layer in a box: the length of the guides along the layer's direction over the length of
# its free tracks. Guides are one track wide, and tracks under supply straps of the layer count as
# taken, with a pitch of spacing on each side.
proc layer_use {layer_name x0 y0 x1 y1} {
    upvar 1 guides guides straps straps
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [$layer getPitch]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set along [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]

    set taken_spans {}
    if {[dict exists $straps $layer_name]} {
        foreach {u0 v0 u1 v1} [dict get $straps $layer_name] {
            if {$u1 <= $x0 || $u0 >= $x1 || $v1 <= $y0 || $v0 >= $y1} continue
            lappend taken_spans [expr {$horizontal ? $v0 : $u0}] [expr {$horizontal ? $v1 : $u1}]
        }
    }
    set free 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        set taken 0
        foreach {span_low span_high} $taken_spans {
            if {$track > $span_low - $pitch && $track < $span_high + $pitch} { set taken 1; break }
        }
        if {!$taken} { incr free }
    }

    set used 0.0
    if {[dict exists $guides $layer_name]} {
        foreach {u0 v0 u1 v1} [dict get $guides $layer_name] {
            set u0 [expr {max($u0, $x0)}]
            set u1 [expr {min($u1, $x1)}]
            set v0 [expr {max($v0, $y0)}]
            set v1 [expr {min($v1, $y1)}]
            if {$u0 >= $u1 || $v0 >= $v1} continue
            set used [expr {$used + ($horizontal ? $u1 - $u0 : $v1 - $v0)}]
        }
    }
    if {$free == 0} { error "groute.tcl: no free $layer_name track in the box" }
    list $free [expr {$used / $along}] [expr {100.0 * $used / ($free * double($along))}]
}

# west pins: M4 and M6 over the west 30 um, across the span of the pins and over the spine alone
set pin_low {}
set pin_high {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] > 0} continue
    lappend pin_low [$box yMin]
    lappend pin_high [$box yMax]
}
set span_low [tcl::mathfunc::min {*}$pin_low]
set span_high [tcl::mathfunc::max {*}$pin_high]
set west [expr {30 * $dbu}]
puts $summary "\nwest edge, x 0 to 30 um: free tracks, wires, use"
foreach name $spine_layers {
    foreach {label low high} [list "pin span" $span_low $span_high "spine" $spine_bottom $spine_top] {
        lassign [layer_use $name 0 $low $west $high] free wires use
        puts $summary [format "  %-3s %-9s y %7.2f to %7.2f um: %5d %7.1f %5.1f%%" $name $label [um $low] [um $high] $free $wires $use]
    }
}

# spine: each layer in slices between the west edge, the channels and the east edge
set cuts [list 0 [lindex $columns 0]]
foreach column $columns { lappend cuts [expr {$column + $tile_width}] }
lappend cuts $die_width
set cuts [lsort -integer -unique [concat $cuts [lrange $columns 1 end]]]
puts $summary "\nspine, y [format %.2f [um $spine_bottom]] to [format %.2f [um $spine_top]] um: use of each layer by slice (x in um)"
set header [format "  %-4s" layer]
foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] { append header [format " %7s" [format "%.0f-%.0f" [um $x0] [um $x1]]] }
puts $summary $header
foreach name {M2 M3 M4 M5 M6 M7} {
    set line [format "  %-4s" $name]
    foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
        lassign [layer_use $name $x0 $spine_bottom $x1 $spine_top] free wires use
        append line [format " %6.1f%%" $use]
    }
    puts $summary $line
}
close $summary
