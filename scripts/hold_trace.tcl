# worst hold endpoints of a flat timing session, with the launch and capture clock paths expanded
# The session is set up by flat_timing.tcl itself (same settings), whose closing exit is caught here so that
# the paths can be reported from it.
foreach name {TRACE_REPORT FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "hold_trace: $name is not set"
        exit 1
    }
}
set trace_report $::env(TRACE_REPORT)
set trace_paths [expr {[info exists ::env(TRACE_PATHS)] ? $::env(TRACE_PATHS) : 3}]
set trace_list [expr {[info exists ::env(TRACE_LIST)] ? $::env(TRACE_LIST) : 40}]
set flat_report $::env(FLAT_REPORT)
file delete $flat_report

# flat_timing.tcl ends with exit 0, 1 (misses) or 2 (not checked); only a missing report is a failure
rename exit trace_exit
proc exit {{status 0}} {
    set ::flat_status $status
    error trace_flat_exit
}
set ::flat_status ""
if {[catch {source [file join [file dirname [info script]] flat_timing.tcl]} result] && $result ne "trace_flat_exit"} {
    puts stderr "hold_trace: flat timing stopped: $result"
    trace_exit 1
}
rename exit {}
rename trace_exit exit
if {![file isfile $flat_report] || $::flat_status eq ""} {
    puts stderr "hold_trace: flat timing wrote no report"
    exit 1
}

# worst endpoints, then the worst paths in full
set channel [open $trace_report w]
puts $channel "flat session $::env(FLAT_MODE) $::env(FLAT_CORNER), status $::flat_status"
puts $channel [exec cat $flat_report]
puts $channel ""
with_output_to_variable text [list report_checks -path_delay min -format end -group_path_count $trace_list \
    -endpoint_path_count 1 -digits 3]
puts $channel $text
with_output_to_variable text [list report_checks -path_delay min -format full_clock_expanded -group_path_count $trace_paths \
    -endpoint_path_count 1 -fields {input_pin net fanout capacitance slew} -digits 3]
puts $channel $text
# setup room at the worst hold endpoint, which a delay added on its path would take
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
set endpoint [get_full_name [get_property $worst endpoint]]
with_output_to_variable text [list report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded \
    -fields {input_pin net} -digits 3]
puts $channel $text
# TRACE_PINS: more endpoints, each with its worst hold and setup path
if {[info exists ::env(TRACE_PINS)]} {
    foreach name $::env(TRACE_PINS) {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts stderr "hold_trace: no pin $name"
            exit 1
        }
        foreach side {min max} {
            with_output_to_variable text [list report_checks -path_delay $side -to $pin -format end -digits 3]
            puts $channel $text
        }
    }
}
close $channel
puts "hold_trace: $trace_report"
exit 0
