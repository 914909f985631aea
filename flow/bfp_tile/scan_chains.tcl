# a first placement without timing gives the locations for the chains
global_placement -density $::env(PLACE_DENSITY)
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
