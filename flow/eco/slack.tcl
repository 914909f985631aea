# worst setup at the slow corner and hold at the fast one, from the final database and its extracted SPEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { error "slack.tcl: no parasitics $spef" }
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }

proc scene {name} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $name} { return $scene }
    }
    error "slack.tcl: no corner $name"
}

set report [open $::env(ECO_SLACK_REPORT) w]
puts $report [format "setup wns slow %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [scene slow] max]]]
puts $report [format "hold wns fast %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [scene fast] min]]]
close $report
# paths through the pins that the ECO names
if {[info exists ::env(ECO_SLACK_PINS)] && [file exists $::env(ECO_SLACK_PINS)]} {
    set handle [open $::env(ECO_SLACK_PINS)]
    set pins [string trim [read $handle]]
    close $handle
    foreach pin $pins {
        report_checks -path_delay max -corner slow -through [get_pins $pin] -format full_clock_expanded -digits 1 \
            >> $::env(ECO_SLACK_REPORT).paths
        report_checks -path_delay min -corner fast -through [get_pins $pin] -format full_clock_expanded -digits 1 \
            >> $::env(ECO_SLACK_REPORT).paths
    }
}
