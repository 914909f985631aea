# figures of one stage: setup at the slow corner, hold at the fast one, clock skew through both levels,
# slew, limits and area
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
source $::env(DESIGN_DIR)/final_rc.tcl
source $::env(DESIGN_DIR)/tile_insertion.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# parasitics of the stage
source $::env(PROJECT_ROOT)/flow/report_common.tcl
stage_parasitics $stage

set summary [open $reports/${stage}_summary.rpt w]
# setup and hold
stage_slack $summary $stage $reports 20

# clock sinks of each domain: the top's register clock pins, clock gates left out, and the tiles'
# clock pins, whose own registers follow by the tile's insertion delay
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report_stage.tcl: no rising clock arrival at [get_full_name $pin]"
    }
    list $early $late
}
proc slew_at {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $values]} { error "report_stage.tcl: no slew at [get_full_name $pin]" }
    tcl::mathfunc::max {*}$values
}
set sinks {}
foreach clock {core_clk fabric_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {!$gate && ![get_property $cell is_macro]} { dict lappend sinks $clock [list register $pin] }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "bfp_tile"} continue
    dict lappend sinks core_clk [list tile [sta::find_pin [$inst getName]/core_clk]]
}

# skew by domain and corner, from the midpoint of early and late arrival at each sink
# A tile counts with the earliest and the latest of its own registers, its clock pin's midpoint plus
# the min and max clock tree paths of its view at the slew there.
foreach corner $::env(CORNERS) {
    set insertion [tile_insertion [tile_view $corner]]
    foreach clock {core_clk fabric_clk} {
        set low ""
        set high ""
        set top_low ""
        set top_high ""
        set slew_worst 0.0
        foreach sink [dict get $sinks $clock] {
            lassign $sink kind pin
            lassign [arrival $pin $corner] early late
            set middle [expr {($early + $late) / 2}]
            set slew [slew_at $pin $corner]
            set slew_worst [expr {max($slew_worst, $slew)}]
            if {$kind eq "tile"} {
                set first [expr {$middle + [table_at [dict get $insertion min] $slew]}]
                set last [expr {$middle + [table_at [dict get $insertion max] $slew]}]
            } else {
                set first $middle
                set last $middle
                if {$top_low eq "" || $middle < [lindex $top_low 0]} { set top_low [list $middle [get_full_name $pin]] }
                if {$top_high eq "" || $middle > [lindex $top_high 0]} { set top_high [list $middle [get_full_name $pin]] }
            }
            if {$low eq "" || $first < [lindex $low 0]} { set low [list $first [get_full_name $pin]] }
            if {$high eq "" || $last > [lindex $high 0]} { set high [list $last [get_full_name $pin]] }
        }
        line $summary "clock %s %s top registers %.1f to %.1f ps, skew %.1f ps" $clock $corner [lindex $top_low 0] \
            [lindex $top_high 0] [expr {[lindex $top_high 0] - [lindex $top_low 0]}]
        line $summary "clock %s %s through both levels %.1f to %.1f ps, skew %.1f ps (%s to %s)" $clock $corner \
            [lindex $low 0] [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]
        line $summary "clock %s %s pin slew %.1f ps over %d sinks" $clock $corner $slew_worst [llength [dict get $sinks $clock]]
    }
}
stage_limits_and_area $summary $stage $reports
