set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# cell and macro area, each flip-flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
}

# core at the target utilization, with room for growth and taps
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(TILE_GROWTH) / 100.0}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
    set height [expr {$core_area / $width}]
    set taps [expr {($height / $row_height) * (2 + $width / 25.0)}]
    set core_area [expr {($cell_area * $growth + $taps * $tap_area + $macro_area) / $utilization}]
}

# two bank pairs side by side need channels of at least 20 um, and the column of line buffers,
# two bank rows and a central band of at least 30 um sets the least height
set bank [$db findMaster fakeram_256x64]
set line_ram [$db findMaster fakeregfile_64x64]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set line_height [expr {[$line_ram getHeight] / double($dbu)}]
set least_width [expr {4 * $bank_width + 2 * 20.0}]
set least_height [expr {6.0 + $line_height + 6.0 + 2 * $bank_height + 30.0}]
if {$height < $least_height} {
    set height $least_height
    set width [expr {$core_area / $height}]
}
if {$width < $least_width} {
    set width $least_width
    set height [expr {max($least_height, $core_area / $width)}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# margin of four rows around the core
set margin [expr {4 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: %d cells of %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%% with %.0f%% growth" \
    $cells $cell_area $macro_area $width $height [expr {$utilization * 100}] [expr {($growth - 1) * 100}]]
