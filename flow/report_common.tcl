# parts of the stage reports that both levels share: the stage's parasitics, setup and hold, limits and
# area. Each level's report_stage.tcl loads the stage, sources this file, and adds its own clock figures.

# parasitics of the stage: estimated after placement and the tree, from global routes at 5_1, extracted after
# detailed routing, with one extraction read for each corner, so that hold at the fast corner is not timed on
# the slow one's
proc stage_parasitics {stage} {
    if {[regexp {^[34]_} $stage]} {
        estimate_parasitics -placement
    } elseif {[regexp {^5_1_} $stage]} {
        if {![grt::have_routes]} { error "report_stage.tcl: $stage.odb holds no global routes" }
        estimate_parasitics -global_routing
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef $::env(RESULTS_DIR)/${stage}_report.spef
        write_spef $spef
        foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    }
}

proc line {channel args} { puts $channel [format {*}$args] }

proc scene {name} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $name} { return $scene }
    }
    error "report_stage.tcl: no corner $name"
}

# setup at the slow corner and hold at the fast one (and the slow one), with the worst paths of each
proc stage_slack {summary stage reports paths} {
    line $summary "setup wns slow %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [scene slow] max]]
    line $summary "setup tns slow %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [scene slow] max]]
    line $summary "hold wns fast %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [scene fast] min]]
    line $summary "hold wns slow %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [scene slow] min]]
    report_checks -path_delay max -corner slow -group_path_count $paths -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count $paths -format full_clock_expanded -digits 1 \
        > $reports/${stage}_hold.rpt
}

# the tool's skew report, slew and capacitance limits, standard cells and their area; the summary is then
# closed and printed
proc stage_limits_and_area {summary stage reports} {
    report_clock_skew -corner slow -digits 1 > $reports/${stage}_skew.rpt
    report_clock_skew -corner fast -digits 1 >> $reports/${stage}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt
    line $summary "slew slack %.1f ps" [sta::max_slew_check_slack]
    line $summary "capacitance violations %d, slew violations %d" [sta::max_capacitance_violation_count] \
        [sta::max_slew_violation_count]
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
    set channel [open $reports/${stage}_summary.rpt]
    puts [string trimright [read $channel]]
    close $channel
}
