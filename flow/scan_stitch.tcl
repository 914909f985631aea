# chains by location, from the placed scan flip-flops
# SCAN_CHAINS lists {clock port, first chain, chains} for each clock; chain n runs from scan_in[n] to scan_out[n]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/scan_common.tcl

# flip-flops of each clock
set flops [scan_flops]

set band [expr {round(5.0 * $dbu)}]
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "scan_stitch.tcl: no scan flip-flops on $clock" }
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]

    for {set chain 0} {$chain < $count} {incr chain} {
        # a column of flip-flops for each chain, climbing its west half and coming down its east half
        set column [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $column] / 2}]
        set order {}
        foreach part [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]] direction {up down} {
            set rows {}
            foreach member $part {
                lassign $member x y inst
                dict lappend rows [expr {$y / $band}] $member
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} { set keys [lreverse $keys] }
            set turn 0
            foreach key $keys {
                set row [lsort -integer -index 0 [dict get $rows $key]]
                if {$turn % 2} { set row [lreverse $row] }
                lappend order {*}$row
                incr turn
            }
        }

        # a synchronizer's first stage never ends a chain
        set order [scan_synchronizer_inside $order]
        set index [expr {$first + $chain}]
        scan_stitch_chain $index $order
        puts "scan_stitch: chain $index on $clock with [llength $order] flip-flops"
    }
}
