set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
# A multiple of both the row height and the M4 track pitch keeps each macro on the rows and its pins
# on tracks. Flipped upside down, the pins fall half a track off, so those macros sit 1.08 um higher.
set macro_step 2.160
set flipped_offset 1.080

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc on_grid {x y orientation} {
    upvar core_left left site_width site macro_step step flipped_offset flipped
    set offset [expr {$orientation in {R180 MX} ? $flipped : 0.0}]
    list [expr {$left + round(($x - $left) / $site) * $site}] [expr {$offset + floor(($y - $offset) / $step) * $step}]
}

proc place {inst x y orientation} {
    lassign [uplevel 1 [list on_grid $x $y $orientation]] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set banks [macros_of fakeram_256x64]
set line_rams [macros_of fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $line_rams] != 4} {
    error "macros.tcl: expected 8 banks and 4 line buffers, found [llength $banks] and [llength $line_rams]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $line_rams 0]] line_width line_height

# bank rows of two facing pairs, with the address pins toward the central band
set channel [expr {($core_right - $core_left - 4 * $bank_width) / 2}]
set line_band 6.0
set line_gap 6.0
set south_row [expr {$core_bottom + $line_band + $line_height + $line_gap}]
set north_row [expr {$core_top - $bank_height}]
set band [expr {$north_row - $south_row - $bank_height}]
if {$channel < 20.0 || $band < 30.0} {
    error [format "macros.tcl: channels of %.1f um and a central band of %.1f um are too small" $channel $band]
}
# Back-to-back macros keep a gap of ten sites, because their edge obstructions would otherwise stand a
# fraction of a site apart and break the spacing rule.
set back_gap 0.540
set columns [list $core_left [expr {$core_left + $bank_width + $channel - $back_gap / 2}] \
    [expr {$core_left + 2 * $bank_width + $channel + $back_gap / 2}] [expr {$core_right - $bank_width}]]
foreach inst [lrange $banks 0 3] x $columns orientation {MY R0 MY R0} {
    place $inst $x $south_row $orientation
}
foreach inst [lrange $banks 4 7] x $columns orientation {R180 MX R180 MX} {
    place $inst $x $north_row $orientation
}

# line buffers, two facing pairs at the east end of the pin edge
set line_channel 20.0
set line_row [expr {$core_bottom + $line_band}]
set east [expr {$core_right - $line_width}]
set columns [list [expr {$east - 3 * $line_width - 2 * $line_channel - $back_gap}] \
    [expr {$east - 2 * $line_width - $line_channel - $back_gap}] [expr {$east - $line_width - $line_channel}] $east]
foreach inst $line_rams x $columns orientation {MY R0 MY R0} {
    place $inst $x $line_row $orientation
}

# room for hold buffers and macro-side logic along each pin edge
# A soft blockage keeps global placement out of a strip beside the pins, which buffers added later can
# still use. Five buffers for each input of a bank take about a micron along its 42 um edge.
set halo 2.0
set strip 3.0
foreach inst [concat $banks $line_rams] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] in {R0 MX}} {
        set edge [list [expr {$x0 - $halo - $strip}] $y0 [expr {$x0 - $halo}] $y1]
    } else {
        set edge [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $strip}] $y1]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $edge { expr {round($value * $dbu)} }]]
    $blockage setSoft
}
puts [format "macros: bank channels %.2f um, central band %.2f um, line buffer channels %.2f um" $channel $band $line_channel]
