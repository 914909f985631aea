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
# Each line buffer draws about 10 mA on 8.4 um of width, so its straps are wide, a pair every 1.08 um,
# because the two-cut vias down to the M4 pins and up to M6 set most of its drop.
define_pdn_grid -name line_rams -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid line_rams -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.300
add_pdn_connect -grid line_rams -layers {M4 M5}
add_pdn_connect -grid line_rams -layers {M5 M6}

# banks, M5 straps across their M4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 R180 MX MY} -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
