# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the spine, channels and margins, under an M8 and M9 mesh over the whole die
# The M7 straps also cross the tiles, whose M6 supply pins they meet. The spine's row registers draw
# 2 to 3 W/mm2, as much as a tile, so its M5 straps stand as close as the tile's, a pair every 2.7 um,
# and its M6 straps every 5.4 um, which leaves the spine's east-west wires most of M6: at 10.8 and
# 21.6 um the thin M1 and M2 rails between them dropped 30 mV at the west end.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 4.0
# M8 and M9 are thin in this kit (0.4 ohm a square), so their straps are near the widest allowed (2 um)
# and stand a pair every 10.8 um; the bumps land on every fourth strap of a rail.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 10.8 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cuts 80 nm apart between M6 and M7, and 114 nm between M8 and M9, where the grid's default arrays
# break the cut spacing rules of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, joined by M7 straps at their fixed via-stack positions to their M6 supply pins
# The tile's IR-drop run is fed at exactly these points, so the positions come from the tile's own
# settings, as x from the tile's left edge, which mirroring about x keeps.
proc tile_stacks {net} {
    set config [open $::env(PROJECT_ROOT)/flow/bfp_tile/config.mk]
    set text [read $config]
    close $config
    if {![regexp -line "^export TILE_STACKS_$net\\s*=\\s*(.+)$" $text -> positions]} {
        error "pdn.tcl: flow/bfp_tile/config.mk sets no TILE_STACKS_$net"
    }
    return $positions
}
set stack_pitch 0.64
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells bfp_tile -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
foreach vdd_x [tile_stacks VDD] vss_x [tile_stacks VSS] {
    if {abs($vss_x - $vdd_x - $stack_pitch) > 0.001} {
        error "pdn.tcl: tile stacks at $vdd_x and $vss_x are not a pair $stack_pitch um apart"
    }
    add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.096 -offset $vdd_x -pitch 1000.0 \
        -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

# a V6 via at every stack on every M6 supply pin of every tile, once the flow has built the grid
proc check_tile_stacks {args} {
    set block [ord::get_db_block]
    set missing {}
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bfp_tile"} continue
        set transform [$inst getTransform]
        set left [[$inst getBBox] xMin]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set vias {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getBlockVia]
                    set bottom [expr {$via eq "NULL" ? [[$box getTechVia] getBottomLayer] : [$via getBottomLayer]}]
                    if {[$bottom getName] ne "M6"} continue
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            set rows {}
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getName] ne $net_name} continue
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[[$shape getTechLayer] getName] ne "M6"} continue
                        set rect [$shape getBox]
                        $transform apply $rect
                        lappend rows [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    }
                }
            }
            # one row for each strap, of which the pins are stretches under the stacks
            set rows [lsort -unique -integer $rows]
            if {![llength $rows]} { lappend missing "[$inst getName] has no M6 pin on $net_name" }
            foreach x [tile_stacks $net_name] {
                set point_x [expr {$left + round($x * [$block getDbUnitsPerMicron])}]
                foreach y $rows {
                    set hit 0
                    foreach box $vias {
                        lassign $box x0 y0 x1 y1
                        if {$x0 <= $point_x && $point_x <= $x1 && $y0 <= $y && $y <= $y1} { set hit 1; break }
                    }
                    if {$hit} { incr found } else { lappend missing "[$inst getName] $net_name x $x y [expr {$y / double([$block getDbUnitsPerMicron])}]" }
                }
            }
        }
    }
    if {[llength $missing]} {
        error "pdn.tcl: [llength $missing] tile feed points have no via stack, such as [lrange $missing 0 4]"
    }
    if {!$found} { error "pdn.tcl: no tile feed point found" }
    puts "pdn: via stacks at all $found tile feed points"
}
# The flow runs pdngen after this file, so the check follows that command.
trace add execution pdngen leave check_tile_stacks
