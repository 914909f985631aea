# a first placement without timing gives the locations for the chains
global_placement -density $::env(PLACE_DENSITY)

# Chains by location, as in the tile, from scan_in[n] to scan_out[n]. The top's scan ports stand far
# from most of its flip-flops, so each chain runs out from its ports and turns back to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/scan_common.tcl

# flip-flops of each clock
set flops [scan_flops]

set band [expr {round(5.0 * $dbu)}]
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "scan_chains.tcl: no scan flip-flops on $clock" }
    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]

    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        lassign [scan_centre [[scan_port "scan_in\[$index\]"] getBBox]] in_x in_y
        lassign [scan_centre [[scan_port "scan_out\[$index\]"] getBBox]] out_x out_y
        set port_x [expr {($in_x + $out_x) / 2}]
        set port_y [expr {($in_y + $out_y) / 2}]

        # a column of flip-flops for each chain, run out and back along its longer side where the ports lie
        # off that side, so that both ends come as close to the ports as the column allows
        set column [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set xs [lmap member $column { lindex $member 0 }]
        set ys [lmap member $column { lindex $member 1 }]
        set low_x [tcl::mathfunc::min {*}$xs]
        set high_x [tcl::mathfunc::max {*}$xs]
        set width [expr {$high_x - $low_x}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {($port_x < $low_x || $port_x > $high_x) && $width > $height} {
            lassign [list 0 1 $port_x $port_y] along across home side
        } else {
            lassign [list 1 0 $port_y $port_x] along across home side
        }

        # out along one half and back along the other, in bands that snake across; the first row starts
        # and the last row ends on the side of the ports
        # The half nearer the ports comes back to scan_out, whose budget is the tighter one.
        set column [lsort -integer -index $across $column]
        set half [expr {[llength $column] / 2}]
        set parts [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]]
        if {$side < [lindex $column $half $across]} { set parts [lreverse $parts] }
        set order {}
        foreach part $parts direction {out back} {
            set bands {}
            foreach member $part {
                dict lappend bands [expr {abs([lindex $member $along] - $home) / $band}] $member
            }
            set keys [lsort -integer [dict keys $bands]]
            if {$direction eq "back"} { set keys [lreverse $keys] }
            set ends [dict get $bands [lindex $keys [expr {$direction eq "out" ? 0 : "end"}]]]
            set middle [expr {([tcl::mathfunc::min {*}[lmap member $ends { lindex $member $across }]] + \
                [tcl::mathfunc::max {*}[lmap member $ends { lindex $member $across }]]) / 2}]
            set toward [expr {$direction eq "out" ? $side < $middle : $side >= $middle}]
            set turn [expr {$direction eq "out" ? !$toward : ([llength $keys] - 1 + !$toward) % 2}]
            foreach key $keys {
                set row [lsort -integer -index $across [dict get $bands $key]]
                if {$turn % 2} { set row [lreverse $row] }
                lappend order {*}$row
                incr turn
            }
        }

        # a synchronizer's first stage never ends a chain
        set order [scan_synchronizer_inside $order]
        scan_stitch_chain $index $order
        puts [format "scan_chains: chain %d on %s with %d flip-flops, running along %s" $index $clock [llength $order] \
            [expr {$along ? "y" : "x"}]]
    }
}
