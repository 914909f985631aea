# spare cell islands for metal-only changes, after global placement
# Every island holds the same mix, inputs on its own tie-low and outputs open. The islands stand on a
# diamond lattice where cells are in reach, each on the free sites nearest its point, and more are added until every
# cell lies within SPARE_REACH of one. SPARE_REACH is kept below the level's limit, since repair and
# legalization still move cells after this step.
# Places that the caller lists in ::spare_targets (x y in database units) count as cells too: there the
# level's later steps put cells where global placement put none.
# A second pass (::spare_second set to 1 by the caller, after the repair that follows global placement and
# before legalization) keeps the islands there are and adds islands where the repair's buffers, the port
# buffers and the caller's places are out of reach; its flip-flops still join the tree that is built later.
source [file join [file dirname [info script]] fixed_runs.tcl]

if {![info exists ::spare_second]} { set ::spare_second 0 }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# the mix of one island
set ::spare_mix {
    inv_small_0 INVx2  inv_small_1 INVx2  inv_large_0 INVx4  inv_large_1 INVx4
    buf_small BUFx2  buf_large BUFx4  nand_0 NAND2x1  nand_1 NAND2x1  nor_0 NOR2x1  nor_1 NOR2x1
    xor XOR2x2  aoi AOI22x1  oai OAI22x1  flop_0 SDFHx1  flop_1 SDFHx1  tie_low TIELOx1  tie_high TIEHIx1
}
set ::clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$::clock_net eq "NULL"} { error "spare_cells.tcl: no net on $::env(SPARE_CLOCK)" }

# placed logic cells by bins of the reach
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {$::spare_second} {
        # every cell with a signal pin but the spares, fixed ones too
        if {[string match spare_* [$inst getName]]} continue
        set signal 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { set signal 1; break }
        }
        if {!$signal} continue
    } elseif {[$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spare_cells: [llength $cells] placed cells"

fixed_start
# places where the level knows that cells come later, given by the caller, count as cells too
if {[info exists ::spare_targets]} {
    foreach target $::spare_targets { lappend cells $target }
    puts "spare_cells: [llength $::spare_targets] places of later cells"
}
set ::islands {}

proc nearest_island {x y} {
    set best 1e18
    foreach island $::islands {
        lassign $island ix iy
        set distance [expr {abs($x - $ix) + abs($y - $iy)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

proc add_island {x y} {
    set block [ord::get_db_block]
    set index [format %03d [llength $::islands]]
    set low [odb::dbNet_create $block spare_${index}_low]
    $low setSigType SIGNAL
    set insts {}
    foreach {role cell} $::spare_mix {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} { error "spare_cells.tcl: no master $cell" }
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$role eq "tie_low" && $pin eq "L"} {
                $iterm connect $low
            } elseif {[string match flop_* $role] && $pin eq "CLK"} {
                $iterm connect $::clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        # the tree builder refuses a dont_touch sink, so the flip-flops stay free
        if {![string match flop_* $role]} { $inst setDoNotTouch 1 }
        lappend insts $inst
    }
    $low setDoNotTouch 1
    # in SPARE_ROWS runs of about equal width, one above the other where the sites are free, so that an
    # island fits between the taps of a narrow margin or channel
    set rows [expr {[info exists ::env(SPARE_ROWS)] ? $::env(SPARE_ROWS) : 1}]
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    set runs {}
    set run {}
    set width 0
    foreach inst $insts {
        lappend run $inst
        incr width [[$inst getMaster] getWidth]
        if {$width * $rows >= $total * ([llength $runs] + 1) && [llength $runs] < $rows - 1} {
            lappend runs $run
            set run {}
        }
    }
    if {[llength $run]} { lappend runs $run }
    set x0 ""
    foreach run $runs {
        lassign [fixed_place_run $run $x $y] left bottom
        set run_width 0
        foreach inst $run { incr run_width [[$inst getMaster] getWidth] }
        set top [expr {$bottom + [[[lindex $run 0] getMaster] getHeight]}]
        if {$x0 eq ""} {
            lassign [list $left $bottom [expr {$left + $run_width}] $top] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, $left)}]
            set y0 [expr {min($y0, $bottom)}]
            set x1 [expr {max($x1, $left + $run_width)}]
            set y1 [expr {max($y1, $top)}]
        }
    }
    lappend ::islands [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

if {$::spare_second} {
    # the islands of the first pass, each at the middle of its box
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} { dict lappend members $number $inst }
    }
    # A lattice point over a tile is as near to free rows on both sides of it, so the first pass can put an
    # island's two runs on either side (in release 2.0's first top, 130 um apart, with a tie-low net of that
    # length). The cells far from the island's first cell join it on the free sites nearest to it.
    set apart [expr {round(10 * $dbu)}]
    set mended 0
    dict for {key insts} $members {
        set anchor [[lindex $insts 0] getBBox]
        set far {}
        foreach inst $insts {
            set box [$inst getBBox]
            if {abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin]) > $apart} { lappend far $inst }
        }
        if {![llength $far]} continue
        foreach inst $far { $inst setPlacementStatus PLACED }
        fixed_place_run $far [expr {([$anchor xMin] + [$anchor xMax]) / 2}] [expr {([$anchor yMin] + [$anchor yMax]) / 2}]
        puts "spare_cells: island $key, [llength $far] cells moved next to [[lindex $insts 0] getName]"
        incr mended
    }
    foreach number [lsort -integer [lmap key [dict keys $members] { scan $key %d }]] {
        set key [format %03d $number]
        if {$number != [llength $::islands]} { error "spare_cells.tcl: island $key out of sequence" }
        set x0 ""
        foreach inst [dict get $members $key] {
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        lappend ::islands [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    puts "spare_cells: second pass, [llength $::islands] islands kept, $mended of them joined up"
} else {
    # lattice points with cells in reach
    set core [$block getCoreArea]
    set pitch [expr {2 * $reach}]
    set points {}
    for {set y [$core yMin]} {$y <= [$core yMax] + $reach} {incr y $reach} {
        set shift [expr {(($y - [$core yMin]) / $reach) % 2 ? $reach : 0}]
        for {set x [expr {[$core xMin] + $shift}]} {$x <= [$core xMax] + $reach} {incr x $pitch} {
            lappend points [list $x $y]
        }
    }
    set chosen {}
    foreach cell $cells {
        lassign $cell x y
        set best ""
        set best_distance 1e18
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $point }
        }
        if {![dict exists $chosen $best] || $best_distance < [lindex [dict get $chosen $best] 0]} {
            dict set chosen $best [list $best_distance $x $y]
        }
    }
    dict for {point nearest} $chosen {
        add_island {*}$point
    }
    puts "spare_cells: [llength $::islands] islands on the lattice"
}
set kept [llength $::islands]

# more islands where cells are still out of reach, the farthest first
# SPARE_SHIFT, in percent of the reach, moves each such island toward the uncovered cells around it
set shift [expr {round($reach * [expr {[info exists ::env(SPARE_SHIFT)] ? $::env(SPARE_SHIFT) : 0}] / 100.0)}]
set distances {}
set passed_over 0
foreach cell $cells {
    lappend distances [nearest_island {*}$cell]
}
while 1 {
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} { set worst $distance; set worst_index $index }
        incr index
    }
    if {$worst <= $reach} break
    lassign [lindex $cells $worst_index] x y
    if {$shift > 0} {
        # toward the cells still out of reach around it, so that one island covers more of them
        set sum_x 0
        set sum_y 0
        set count 0
        foreach cell $cells distance $distances {
            lassign $cell cx cy
            if {$distance <= $reach || abs($cx - $x) + abs($cy - $y) > 2 * $reach} continue
            incr sum_x $cx
            incr sum_y $cy
            incr count
        }
        set dx [expr {$sum_x / $count - $x}]
        set dy [expr {$sum_y / $count - $y}]
        set length [expr {abs($dx) + abs($dy)}]
        if {$length > $shift} {
            set dx [expr {$dx * $shift / $length}]
            set dy [expr {$dy * $shift / $length}]
        }
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
    add_island $x $y
    lassign [lindex $::islands end] ix iy
    set updated {}
    foreach cell $cells distance $distances {
        lassign $cell x y
        lappend updated [expr {min($distance, abs($x - $ix) + abs($y - $iy))}]
    }
    set distances $updated
    # a cell that global placement left over a macro's halo is legalized away from it later
    if {[lindex $distances $worst_index] > $reach} {
        lset distances $worst_index 0
        incr passed_over
    }
}
puts [format "spare_cells: %d islands (%d added), farthest placed cell %.1f um from one, %d cells out of rows passed over" \
    [llength $::islands] [expr {[llength $::islands] - $kept}] [expr {double($worst) / $dbu}] $passed_over]

global_connect
