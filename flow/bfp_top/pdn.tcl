# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the spine, channels and margins, under an M8 and M9 mesh over the whole die
# The M7 straps also cross the tiles, whose M6 supply pins they meet.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cuts 80 nm apart between M6 and M7, and 114 nm between M8 and M9, where the grid's default arrays
# break the cut spacing rules of the kit
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, joined from the M7 straps to their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells bfp_tile -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}
