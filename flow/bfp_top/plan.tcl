# floorplan of the top from the tile abstract and the port counts, in database units
# Every stage sources this file, so the outline, the pins, the tiles and the regions agree.
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
}

proc snap {value step} {
    expr {int(round(double($value) / $step)) * $step}
}

proc snap_up {value step} {
    expr {int(ceil(double($value) / $step)) * $step}
}

proc snap_down {value step} {
    expr {int(floor(double($value) / $step)) * $step}
}

# tile abstract
set tile_master [$db findMaster bfp_tile]
if {$tile_master eq "NULL"} { error "plan.tcl: the tile abstract is not loaded" }
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} { error "plan.tcl: unexpected tile instance [$inst getName]" }
    dict set tiles $index $inst
}
if {[dict size $tiles] != 8} { error "plan.tcl: expected 8 tiles, found [dict size $tiles]" }

# layer of the tile pins
set tile_pin_layer ""
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { set tile_pin_layer [$box getTechLayer] }
    }
}
if {$tile_pin_layer eq ""} { error "plan.tcl: the tile abstract has no signal pins" }

# grid of the tile origins: placement sites across, rows up, and the tracks of the tile pins
# Stages after placement no longer name the site, and take it from the rows.
set site ""
if {[info exists ::env(PLACE_SITE)]} {
    foreach library [$db getLibs] {
        set found [$library findSite $::env(PLACE_SITE)]
        if {$found ne "NULL"} { set site $found }
    }
} elseif {[llength [$block getRows]]} {
    set site [[lindex [$block getRows] 0] getSite]
}
if {$site eq ""} { error "plan.tcl: no placement site" }
set row_height [$site getHeight]
set x_step [lcm [$site getWidth] [$tile_pin_layer getPitch]]
set y_step $row_height

# core inset from the die, a few rows and sites for the supply rails at the edge
set core_inset_x [snap_up $dbu $x_step]
set core_inset_y [expr {4 * $row_height}]

# columns, at most the channel limit apart
set margin [expr {round($::env(TOP_MARGIN) * $dbu)}]
set column_pitch [snap_down [expr {$tile_width + $::env(TILE_CHANNEL) * $dbu}] $x_step]
set channel_width [expr {$column_pitch - $tile_width}]
set west_x [expr {$core_inset_x + [snap [expr {$margin - $core_inset_x}] $x_step]}]
set die_width [expr {2 * $west_x + 3 * $column_pitch + $tile_width}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [expr {$west_x + $column * $column_pitch}]
}

# spine, sized by the wires that cross it between the dispatcher and the first column
# (every tile's tuple input and credit, and the feedthrough) at a share of the M4 and M6 tracks
set tile_inputs 0
foreach mterm [$tile_master getMTerms] {
    if {[regexp {^in_} [$mterm getName]]} { incr tile_inputs }
}
set feedthrough 0
foreach bterm [$block getBTerms] {
    if {[regexp {^ft_in_data} [$bterm getName]]} { incr feedthrough }
}
set spine_wires [expr {[dict size $tiles] * $tile_inputs + $feedthrough}]
set spine_layers {M4 M6}
set tracks_per_unit 0.0
foreach name $spine_layers {
    set tracks_per_unit [expr {$tracks_per_unit + 1.0 / [[$tech findLayer $name] getPitch]}]
}
set spine_least [expr {$spine_wires / ($::env(SPINE_TRACK_SHARE) / 100.0 * $tracks_per_unit)}]

# rows, south row at the margin and north row above the spine
set south_y [expr {$core_inset_y + [snap [expr {$margin - $core_inset_y}] $y_step]}]
set north_y [expr {$south_y + [snap_up [expr {$tile_height + $spine_least}] $y_step]}]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_height [expr {$spine_top - $spine_bottom}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set die_height [expr {$north_y + $tile_height + $south_y}]

# the middle channel, where the clocks enter
set middle_channel [expr {[lindex $columns 1] + $tile_width + $channel_width / 2}]
