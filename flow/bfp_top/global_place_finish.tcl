source [file join $::env(PROJECT_ROOT) flow fixed_runs.tcl]
fixed_start
source [file join $::env(PROJECT_ROOT) flow bfp_top revision_pairs.tcl]
source [file join $::env(PROJECT_ROOT) flow spare_cells.tcl]
