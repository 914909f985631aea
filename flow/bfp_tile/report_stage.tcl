# figures of one stage: setup at the slow corner, hold at the fast one, clock skew and slew, limits, area
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# parasitics of the stage
source $::env(PROJECT_ROOT)/flow/report_common.tcl
stage_parasitics $stage

set summary [open $reports/${stage}_summary.rpt w]
# setup and hold
stage_slack $summary $stage $reports 10

# clock sinks: register and macro clock pins, clock gates left out
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set gate 1 }
    }
    if {!$gate} { lappend sinks $pin }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin] && $pin ni $sinks} { lappend sinks $pin }
    }
}

# skew by corner, from the midpoint of early and late arrival at each sink
foreach corner $::env(CORNERS) {
    set low ""
    set high ""
    set slew_worst 0.0
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "report_stage.tcl: no rising clock arrival at [get_full_name $pin]"
        }
        set middle [expr {($early + $late) / 2}]
        if {$low eq "" || $middle < [lindex $low 0]} { set low [list $middle [get_full_name $pin]] }
        if {$high eq "" || $middle > [lindex $high 0]} { set high [list $middle [get_full_name $pin]] }
        with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] { set slew_worst [expr {max($slew_worst, $value)}] }
    }
    line $summary "clock latency %s %.1f to %.1f ps, skew %.1f ps (%s to %s)" $corner [lindex $low 0] \
        [lindex $high 0] [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]
    line $summary "clock pin slew %s %.1f ps over %d sinks" $corner $slew_worst [llength $sinks]
}
stage_limits_and_area $summary $stage $reports
