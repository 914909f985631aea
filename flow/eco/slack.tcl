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

# slew at both corners and the worst setup and hold through every net that the ECO touched
proc worst_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "slack.tcl: no slew at [get_full_name $pin] in '$text'"
    }
    return [expr {max($rise, $fall)}]
}

proc worst_path {net kind corner} {
    set paths [find_timing_paths -through $net -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return [list - -] }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

if {[info exists ::env(ECO_SLACK_NETS)] && $::env(ECO_SLACK_NETS) ne ""} {
    set handle [open $::env(ECO_SLACK_NETS)]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set report [open $::env(ECO_SLACK_REPORT).nets w]
    puts $report "net\tslew_slow_ps\tslew_fast_ps\tsetup_slow_ps\tsetup_end\thold_fast_ps\thold_end"
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} { set net [get_nets -quiet [string map {\\ ""} $name]] }
        if {$net eq ""} { error "slack.tcl: no net $name" }
        set slews {}
        foreach corner {slow fast} {
            set worst 0.0
            foreach pin [get_pins -of_objects $net] {
                set worst [expr {max($worst, [worst_slew $pin $corner])}]
            }
            lappend slews [format %.1f $worst]
        }
        lassign [worst_path $net max slow] setup setup_end
        lassign [worst_path $net min fast] hold hold_end
        puts $report [join [list [get_full_name $net] {*}$slews $setup $setup_end $hold $hold_end] \t]
    }
    close $report
}
