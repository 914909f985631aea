source $::env(DESIGN_DIR)/plan.tcl

# tiles: north row R0 with the pin edge south, south row mirrored so that its pins face the spine too
dict for {index inst} $tiles {
    set north [expr {$index < 4}]
    set x [lindex $columns [expr {$index % 4}]]
    set y [expr {$north ? $north_y : $south_y}]
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation [expr {$north ? "R0" : "MX"}]
}

# instances of a hierarchy, found by their path, with the gates that feed only them
# Synthesis names the registers of a module by its path but not its gates, so the reset and select
# gates in front of the registers join their region by connectivity, up to the given levels back.
proc members_of {pattern {levels 2}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { dict set found $inst 1 }
    }
    if {![dict size $found]} { error "tiles.tcl: no instance matches $pattern" }
    set front [dict keys $found]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} continue
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || [dict exists $found $driver]} continue
                set master [$driver getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                set only 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $found [$load getInst]]} { set only 0 }
                }
                if {$only} {
                    dict set found $driver 1
                    lappend next $driver
                }
            }
        }
        set front $next
    }
    dict keys $found
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# x extent of the tile pins that match, in the tile's own frame (mirroring about x keeps it)
proc tile_pin_span {pattern} {
    set tile_master [[ord::get_db] findMaster bfp_tile]
    set low {}
    set high {}
    foreach mterm [$tile_master getMTerms] {
        if {![regexp $pattern [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend low [$box xMin]
                lappend high [$box xMax]
            }
        }
    }
    if {![llength $low]} { error "tiles.tcl: no tile pin matches $pattern" }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# y extent of the top's ports that match
proc port_span {pattern} {
    set low {}
    set high {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        lappend low [$box yMin]
        lappend high [$box yMax]
    }
    if {![llength $low]} { error "tiles.tcl: no port matches $pattern" }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# exclusive placement regions, each checked against the ones made before
set fences {}
proc fence {name insts box} {
    upvar 1 fences fences
    lassign $box x0 y0 x1 y1
    foreach {other other_box} $fences {
        lassign $other_box u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { error "tiles.tcl: region $name overlaps $other" }
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    lappend fences $name $box
    puts [format "region %s: %d cells in %.2f x %.2f um at (%.2f, %.2f)" $name [llength $insts] \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0]]
}

set density [expr {$::env(REGION_DENSITY) / 100.0}]
set pad [expr {2 * $dbu}]

# staging registers in a strip of the spine along their tile's tuple input pins
# The lane multiplexers in front of them stay with the dispatcher, where the eight lanes meet.
lassign [tile_pin_span {^(in_|rst_n$)}] input_low input_high
set strip 0
dict for {index inst} $tiles {
    set members [members_of "^g_stage\\\[$index\\\]\\.u_stage\\." 0]
    set x0 [expr {[lindex $columns [expr {$index % 4}]] + $input_low - $pad}]
    set x1 [expr {[lindex $columns [expr {$index % 4}]] + $input_high + $pad}]
    set depth [snap_up [expr {[area_of $members] / ($density * ($x1 - $x0))}] $row_height]
    set strip [expr {max($strip, $depth)}]
    if {$index < 4} {
        fence stage$index $members [list $x0 [expr {$north_y - $depth}] $x1 $north_y]
    } else {
        fence stage$index $members [list $x0 $spine_bottom $x1 [expr {$spine_bottom + $depth}]]
    }
}
set band_bottom [expr {$spine_bottom + $strip}]
set band_top [expr {$spine_top - $strip}]

# strips along the side edges for the port buffers, which join no region
set buffer_area {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE" && [regexp {^BUFx\d+_} [$master getName]]} {
            lappend buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
        }
    }
}
set buffer_area [tcl::mathfunc::min {*}$buffer_area]
proc side_ports {edge} {
    set count 0
    set die [[ord::get_db_block] getDieArea]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set box [$bterm getBBox]
        if {($edge eq "left" && [$box xMin] == [$die xMin]) || ($edge eq "right" && [$box xMax] == [$die xMax])} { incr count }
    }
    return $count
}
lassign [port_span {^(s_row|ft_in_data)}] west_pins_low west_pins_high
set west_strip [snap_up [expr {[side_ports left] * $buffer_area / ($density * ($west_pins_high - $west_pins_low))}] $x_step]
set east_strip [snap_up [expr {[side_ports right] * $buffer_area / ($density * ($west_pins_high - $west_pins_low))}] $x_step]

# output assembler and the second feedthrough stage at the east edge, each beside its own pins,
# split at the gap between the two groups of pins
lassign [port_span {^m_line_}] line_low line_high
lassign [port_span {^ft_out_data}] east_low east_high
set split [expr {$line_low > $east_high ? ($line_low + $east_high) / 2 : ($line_high + $east_low) / 2}]
set east_edge [expr {$die_width - $core_inset_x - $east_strip}]
set output [members_of {^u_output\.}]
set width [snap_up [expr {[area_of $output] / ($density * ($band_top - $split))}] $x_step]
set output_west [expr {min($east_edge - $width, [lindex $columns 3] + $tile_width)}]
fence output $output [list $output_west $split $east_edge $band_top]
set feedthrough_east [members_of {^u_feedthrough_east\.}]
set width [snap_up [expr {[area_of $feedthrough_east] / ($density * ($split - $band_bottom))}] $x_step]
set east_west [expr {min($east_edge - $width, [lindex $columns 3] + $tile_width)}]
fence feedthrough_east $feedthrough_east [list $east_west $band_bottom $east_edge $split]

# first feedthrough stage at the west edge, beside its pins
lassign [port_span {^ft_in_data}] west_low west_high
set feedthrough_west [members_of {^u_feedthrough_west\.}]
set west_edge [expr {$core_inset_x + $west_strip}]
set width [snap_up [expr {[area_of $feedthrough_west] / ($density * ($west_high - $west_low))}] $x_step]
fence feedthrough_west $feedthrough_west [list $west_edge $west_low [expr {$west_edge + $width}] $west_high]

# merge node and chain node of each column in the middle of the spine, under the line output pins
lassign [tile_pin_span {^line_}] line_pin_low line_pin_high
set limit [expr {min($output_west, $east_west)}]
for {set column 0} {$column < 4} {incr column} {
    set members [members_of "^g_column\\\[$column\\\]\\.u_node\\."]
    if {$column > 0} { lappend members {*}[members_of "^g_chain\\\[$column\\\]\\.u_chain\\."] }
    set x0 [expr {[lindex $columns $column] + $line_pin_low - $pad}]
    set x1 [expr {min([lindex $columns $column] + $line_pin_high + $pad, $limit)}]
    set height [snap_up [expr {[area_of $members] / ($density * ($x1 - $x0))}] $row_height]
    set y0 [snap [expr {$spine_middle - $height / 2}] $row_height]
    fence merge$column $members [list $x0 $y0 $x1 [expr {$y0 + $height}]]
}

# reset synchronizers in the middle of the spine, below the clock pins, halfway to every register
# that their resets reach
set members [members_of {^u_reset_ctrl\.}]
set side [snap_up [expr {sqrt([area_of $members] / $density)}] $x_step]
set x0 [snap [expr {$middle_channel - $side / 2}] $x_step]
set y0 [snap [expr {$spine_middle - $side / 2}] $row_height]
fence reset $members [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + [snap_up $side $row_height]}]]
