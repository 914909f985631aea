set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set middle [expr {($left + $right) / 2}]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "pins.tcl: no port matches $pattern" }
    return $names
}

# clock in the middle of the spine-facing edge
set track [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $track 0] -pin_size {0.024 0.24} -force_to_die_boundary

# interface groups along the south edge, tuple input to the west of the clock and line output to the east
set reach 4.0
set input_end [expr {$middle - $reach}]
set output_start [expr {$middle + $reach}]
set_io_pin_constraint -region bottom:[expr {$left + 2}]-$input_end \
    -pin_names [port_names {^(in_valid|in_kind|in_data|in_credit)}] -group
set_io_pin_constraint -region bottom:$input_end-$output_start \
    -pin_names [port_names {^(rst_n|scan_en|scan_in|scan_out)}] -group
set_io_pin_constraint -region bottom:$output_start-[expr {$right - 2}] \
    -pin_names [port_names {^line_}] -group

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:*
