# figures of one stage: setup at the slow corner, hold at the fast one, clock skew and slew, limits, area
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# parasitics of the stage
if {[regexp {^[34]_} $stage]} {
    estimate_parasitics -placement
} elseif {[regexp {^5_1_} $stage]} {
    if {![grt::have_routes]} { error "report_stage.tcl: $stage.odb holds no global routes" }
    estimate_parasitics -global_routing
} else {
    # one extraction read for each corner, so that hold at the fast corner is not timed on the slow one's
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${stage}_report.spef
    write_spef $spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

set summary [open $reports/${stage}_summary.rpt w]
proc line {channel args} { puts $channel [format {*}$args] }

# setup and hold
proc scene {name} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $name} { return $scene }
    }
    error "report_stage.tcl: no corner $name"
}
set setup_wns [sta::worst_slack_scene [scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [scene slow] max]
set hold_wns [sta::worst_slack_scene [scene fast] min]
set hold_slow [sta::worst_slack_scene [scene slow] min]
line $summary "setup wns slow %.1f ps" [sta::time_sta_ui $setup_wns]
line $summary "setup tns slow %.1f ps" [sta::time_sta_ui $setup_tns]
line $summary "hold wns fast %.1f ps" [sta::time_sta_ui $hold_wns]
line $summary "hold wns slow %.1f ps" [sta::time_sta_ui $hold_slow]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_hold.rpt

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
report_clock_skew -corner slow -digits 1 > $reports/${stage}_skew.rpt
report_clock_skew -corner fast -digits 1 >> $reports/${stage}_skew.rpt

# limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt
line $summary "slew slack %.1f ps" [sta::max_slew_check_slack]
line $summary "capacitance violations %d, slew violations %d" [sta::max_capacitance_violation_count] \
    [sta::max_slew_violation_count]

# area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
line $summary "standard cells %d, area %.1f um2" $cells $cell_area
close $summary
puts [string trimright [read [set channel [open $reports/${stage}_summary.rpt]]]]
close $channel
