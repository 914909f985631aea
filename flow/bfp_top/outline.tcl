source $::env(DESIGN_DIR)/plan.tcl

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [um $die_width] [um $die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [um $core_inset_x] [um $core_inset_y] \
    [um [expr {$die_width - $core_inset_x}]] [um [expr {$die_height - $core_inset_y}]]]
puts [format "outline: tile %.3f x %.3f um, die %.3f x %.3f um (%.3f : 1), channels %.3f um, spine %.3f um for %d wires, margins %.3f and %.3f um" \
    [um $tile_width] [um $tile_height] [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}] \
    [um $channel_width] [um $spine_height] $spine_wires [um $west_x] [um $south_y]]
source [file join $::env(PROJECT_ROOT) flow bfp_top revision_hold.tcl]
