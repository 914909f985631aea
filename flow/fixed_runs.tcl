# runs of cells placed FIXED on free sites next to a point, after global placement
# Only fixed objects count as taken (taps, macros, blockages and earlier runs), since every movable cell
# is legalized around the runs later.

proc fixed_box_key {x y} {
    list [expr {$x / $::fixed_bin}] [expr {$y / $::fixed_bin}]
}

proc fixed_add_box {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::fixed_bin}]} {$bx <= $x1 / $::fixed_bin} {incr bx} {
        for {set by [expr {$y0 / $::fixed_bin}]} {$by <= $y1 / $::fixed_bin} {incr by} {
            dict lappend ::fixed_boxes [list $bx $by] [list $x0 $y0 $x1 $y1]
        }
    }
}

proc fixed_is_free {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::fixed_bin}]} {$bx <= $x1 / $::fixed_bin} {incr bx} {
        for {set by [expr {$y0 / $::fixed_bin}]} {$by <= $y1 / $::fixed_bin} {incr by} {
            if {![dict exists $::fixed_boxes [list $bx $by]]} continue
            foreach box [dict get $::fixed_boxes [list $bx $by]] {
                lassign $box a0 b0 a1 b1
                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
            }
        }
    }
    return 1
}

# the fixed objects and the rows of the block
proc fixed_start {} {
    set block [ord::get_db_block]
    set ::fixed_bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set ::fixed_boxes [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            fixed_add_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        } else {
            fixed_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        fixed_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set ::fixed_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::fixed_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::fixed_rows [lsort -integer -index 0 $::fixed_rows]
}

# place INSTS side by side, FIXED, on the free sites nearest to X Y; gives the run's left edge and row
proc fixed_place_run {insts x y} {
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set height [[[lindex $insts 0] getMaster] getHeight]
    set best ""
    foreach row $::fixed_rows {
        lassign $row row_y row_x0 row_x1 site orient
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        if {$row_x1 - $row_x0 < $width} continue
        set wanted [expr {$x - $width / 2}]
        set start [expr {$row_x0 + (($wanted - $row_x0) / $site) * $site}]
        set start [expr {min(max($start, $row_x0), $row_x1 - $width)}]
        set start [expr {$row_x0 + (($start - $row_x0) / $site) * $site}]
        for {set step 0} {$step < 2000} {incr step} {
            set offset [expr {(($step + 1) / 2) * $site * ($step % 2 ? 1 : -1)}]
            set left [expr {$start + $offset}]
            if {$left < $row_x0 || $left + $width > $row_x1} continue
            # from the point itself, not from the row's end where a row segment stops short of it; with
            # FIXED_RUNS_FROM_ROW_END set, from that end, as in the first layouts of release 1.2
            if {[info exists ::env(FIXED_RUNS_FROM_ROW_END)]} {
                set cost [expr {$dy + abs($offset)}]
            } else {
                set cost [expr {$dy + abs($left - $wanted)}]
            }
            if {$best ne "" && $cost >= [lindex $best 0]} break
            if {[fixed_is_free $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
                set best [list $cost $left $row_y $orient]
                break
            }
        }
    }
    if {$best eq ""} { error "fixed_runs.tcl: no free sites for [llength $insts] cells near $x $y" }
    lassign $best cost left row_y orient
    set at $left
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        incr at [[$inst getMaster] getWidth]
    }
    fixed_add_box $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]
    list $left $row_y
}
