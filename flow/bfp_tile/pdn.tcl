# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the supply pins on M6 for the top's via stacks
# The top meets the M6 straps only at its M7 stacks (TILE_STACKS_VDD, TILE_STACKS_VSS), so current runs
# along M6 between them, and straps every 2.7 um keep that run short. M5 straps every 2.7 um keep the
# clock buffers beside the macros within 1.4 um of a via on their thin M1 and M2 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# line buffers, M5 straps across their M4 supply pins
# Both macro grids keep the core's straps 1 um above and below the macro, less than the 2 um that the
# rows keep clear, so that the first rail beyond the macro still meets the core's M5 straps.
# Each line buffer draws about 10 mA on 8.4 um of width, so its straps stand a pair every 0.54 um,
# because the two-cut vias down to the M4 pins and up to M6 set most of its drop. The straps are as
# narrow as the banks' (0.12 um): on wider ones the grid's via to a 96 nm M4 pin fills the pin's
# height, and M4 may not be an even multiple of its minimum width across (rule M4.W.3).
define_pdn_grid -name line_rams -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid line_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.300
add_pdn_connect -grid line_rams -layers {M4 M5}
add_pdn_connect -grid line_rams -layers {M5 M6}

# banks, M5 straps across their M4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 R180 MX MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The supply pins are the M6 straps only where the top's M7 via stacks land (TILE_STACKS_VDD,
# TILE_STACKS_VSS), one 0.544 um stretch of each strap under each stack: the top may join the tile
# nowhere else, and the top's IR-drop run takes a hardened block's current as entering at its pins.
# The straps themselves stay whole.
proc supply_pins_at_stacks {args} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {round(0.272 * $dbu)}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set rows {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $m6} { error "pdn.tcl: a $net_name pin lies off M6" }
                    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbBPin_destroy $bpin
            }
        }
        if {![llength $rows]} { error "pdn.tcl: the grid gave $net_name no M6 pin" }
        set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
        foreach x $::env(TILE_STACKS_$net_name) {
            set center [expr {round($x * $dbu)}]
            foreach row $rows {
                lassign $row x0 y0 x1 y1
                if {$center - $half < $x0 || $center + $half > $x1} {
                    error "pdn.tcl: the $net_name stack at x $x overhangs its strap at y [expr {$y0 / double($dbu)}]"
                }
                odb::dbBox_create $bpin $m6 [expr {$center - $half}] $y0 [expr {$center + $half}] $y1
            }
        }
        $bpin setPlacementStatus FIRM
        puts "pdn: $net_name pins at [llength $::env(TILE_STACKS_$net_name)] stacks on [llength $rows] straps"
    }
}
# The flow runs pdngen after this file, so the pins are cut once that command has built the grid.
trace add execution pdngen leave supply_pins_at_stacks
