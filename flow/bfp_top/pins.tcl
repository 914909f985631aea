source $::env(DESIGN_DIR)/plan.tcl

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "pins.tcl: no port matches $pattern" }
    lsort -dictionary $names
}

# tracks of the given layers along one edge between low and high, in order along the edge
proc edge_slots {edge low high layers} {
    set block [ord::get_db_block]
    set slots {}
    foreach name $layers {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
        set coordinates [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
        foreach value $coordinates {
            if {$value >= $low && $value <= $high} { lappend slots [list $value $name] }
        }
    }
    set slots [lsort -integer -index 0 $slots]
    expr {$edge in {left right} ? [lreverse $slots] : $slots}
}

# pins spread evenly over the slots, in the order given: north to south on the side edges,
# west to east on the others
proc spread_pins {names edge low high layers} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [$die xMax]
    set die_height [$die yMax]
    set slots [edge_slots $edge $low $high $layers]
    set count [llength $names]
    if {$count > [llength $slots]} { error "pins.tcl: $count pins for [llength $slots] tracks on the $edge edge" }
    set depth 0.25
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] value layer
        set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $edge {
            left { set location [list 0 [um $value]]; set size [list $depth $width] }
            right { set location [list [um $die_width] [um $value]]; set size [list $depth $width] }
            bottom { set location [list [um $value] 0]; set size [list $width $depth] }
            top { set location [list [um $value] [um $die_height]]; set size [list $width $depth] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
    }
}

# groups in order along an edge over a span centred at middle
proc edge_groups {edge middle span groups layers} {
    set total 0
    foreach group $groups { incr total [llength $group] }
    set direction [expr {$edge in {left right} ? -1 : 1}]
    set start [expr {$middle - $direction * $span / 2}]
    foreach group $groups {
        set end [expr {$start + $direction * $span * [llength $group] / $total}]
        set low [expr {round(min($start, $end))}]
        set high [expr {round(max($start, $end))}]
        spread_pins $group $edge $low $high $layers
        set start $end
    }
    return $total
}

# The west edge carries the most pins, and its span is sized for a share of the M4 and M6 tracks.
# The east edge takes the same span, so that its pins stand no closer.
set side_layers {M4 M6}
set west_groups [list [ports {^s_row0_}] [ports {^(core|fabric)_rst_n$}] [ports {^ft_in_data}] [ports {^s_row1_}]]
set east_groups [list [ports {^m_line_}] [ports {^ft_out_data}]]
set per_unit 0.0
foreach name $side_layers {
    set per_unit [expr {$per_unit + 1.0 / [[$tech findLayer $name] getPitch]}]
}
set side_span [expr {[llength [concat {*}$west_groups]] / ($::env(PIN_TRACK_SHARE) / 100.0 * $per_unit)}]

# west edge: row streams, resets and the feedthrough input over the spine and beside the tile rows
set west_pins [edge_groups left $spine_middle $side_span $west_groups $side_layers]

# east edge: line output and the feedthrough output
set east_pins [edge_groups right $spine_middle $side_span $east_groups $side_layers]

# clocks on the north edge at the middle channel, on the layer of the top's clock trunks
set clock_layer [$tech findLayer M7]
set clock_grid [$block findTrackGrid $clock_layer]
set clock_tracks [lsort -integer [$clock_grid getGridX]]
set nearest 0
foreach track $clock_tracks {
    if {abs($track - $middle_channel) < abs([lindex $clock_tracks $nearest] - $middle_channel)} {
        set nearest [lsearch -exact $clock_tracks $track]
    }
}
set clock_width [um [$clock_layer getWidth]]
foreach name {core_clk fabric_clk} offset {-4 4} {
    set x [um [lindex $clock_tracks [expr {$nearest + $offset}]]]
    place_pin -pin_name $name -layer M7 -location [list $x [um $die_height]] -pin_size [list $clock_width 0.25] \
        -force_to_die_boundary
}

# scan on the south edge: each column's tile chains in the channel beside it, where their wires
# run clear of the tiles, and the top's own chains and the enable in the middle channel
set bottom_layers {M5 M7}
set scan_span [expr {round(16.0 * $dbu)}]
set channel_centres {}
for {set column 0} {$column < 3} {incr column} {
    lappend channel_centres [expr {[lindex $columns $column] + $tile_width + $channel_width / 2}]
}
foreach centre [list [lindex $channel_centres 0] [lindex $channel_centres 2]] first {0 2} {
    set names {}
    foreach tile [list $first [expr {$first + 1}] [expr {$first + 4}] [expr {$first + 5}]] {
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 * $tile + $chain}]
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    spread_pins $names bottom [expr {$centre - $scan_span / 2}] [expr {$centre + $scan_span / 2}] $bottom_layers
}
set names [list scan_en]
for {set bit 32} {$bit < 38} {incr bit} { lappend names "scan_in\[$bit\]" "scan_out\[$bit\]" }
spread_pins $names bottom [expr {$middle_channel - $scan_span / 2}] [expr {$middle_channel + $scan_span / 2}] $bottom_layers

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins.tcl: port [$bterm getName] has no place" }
}

# share of the M4 and M6 tracks that hold pins, over the span and over the whole edge
set span_tracks [llength [edge_slots left [expr {round($spine_middle - $side_span / 2)}] \
    [expr {round($spine_middle + $side_span / 2)}] $side_layers]]
set edge_tracks [llength [edge_slots left 0 $die_height $side_layers]]
puts [format "pins: %.1f um on each side edge, west %d pins on %.0f%% of its tracks there and %.0f%% of the edge, east %d pins" \
    [um $side_span] $west_pins [expr {100.0 * $west_pins / $span_tracks}] [expr {100.0 * $west_pins / $edge_tracks}] $east_pins]
