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

# TRACE_TABLE: the TRACE_TABLE_PATHS worst hold paths of each clock, an endpoint each, with the clock arrivals at
# both ends, the tile pins where the path enters and leaves a tile (the net of the first and last pin inside it,
# which carries the port's name), and whether it runs through the feedthrough
if {[info exists ::env(TRACE_TABLE)] && $::env(TRACE_TABLE) ne ""} {
    proc clock_arrival {pin side} {
        if {[get_property $pin is_port]} { return "" }
        set clock_pin [[$pin instance] find_pin CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [[$pin instance] find_pin clk] }
        if {$clock_pin eq "NULL"} { return "" }
        format %.2f [get_property $clock_pin arrival_${side}_rise]
    }
    # Reading a pin's arrival can redo the search and free the paths found, so the paths are read first.
    set found {}
    set table_paths [expr {[info exists ::env(TRACE_TABLE_PATHS)] ? $::env(TRACE_TABLE_PATHS) : 500}]
    foreach path [find_timing_paths -path_delay min -group_path_count $table_paths -endpoint_path_count 1] {
        set points [get_property $path points]
        lappend found [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] \
            [get_property [lindex $points 0] arrival] [lmap point $points { get_property $point pin }]]
    }
    if {![llength $found]} {
        puts stderr "hold_trace: no hold path for the table"
        exit 1
    }
    set table [open $::env(TRACE_TABLE) w]
    puts $table [join {slack startpoint endpoint launch_ps capture_ps entry exit feedthrough} \t]
    foreach entry $found {
        lassign $entry slack start end first pins
        set launch [expr {[get_property $start is_port] ? [format %.2f $first] : [clock_arrival $start min]}]
        set inside [expr {[regexp {^(u_tile[0-9]+)/} [get_full_name $start] -> tile] ? $tile : ""}]
        set entries {}
        set exits {}
        set feedthrough 0
        foreach pin $pins {
            set name [get_full_name $pin]
            set now [expr {[regexp {^(u_tile[0-9]+)/} $name -> tile] ? $tile : ""}]
            if {$now ne $inside} {
                if {$now ne ""} { lappend entries [get_full_name [get_nets -of_objects $pin]] }
                if {$inside ne ""} { lappend exits [get_full_name [get_nets -of_objects $last]] }
            }
            set inside $now
            set last $pin
            if {[regexp {^(ft_|u_feedthrough_)} $name]} { set feedthrough 1 }
        }
        puts $table [join [list [format %.2f $slack] [get_full_name $start] [get_full_name $end] $launch \
            [clock_arrival $end max] [join $entries ,] [join $exits ,] $feedthrough] \t]
    }
    close $table
}
puts "hold_trace: $trace_report"
exit 0
