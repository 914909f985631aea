# gatesyn tools/synth.tcl LEVEL OUTPUT [designs/LEVEL.json | FILE_LIST]
# Run from the repository root.

lassign $argv level output sources
if {$level eq "" || $output eq ""} { error "usage: gatesyn tools/synth.tcl LEVEL OUTPUT \[SOURCES\]" }
if {$sources eq ""} { set sources designs/$level.json }
if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME is not set" }
set kit [file join $::env(FLOW_HOME) platforms asap7]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "R L"}]

# small JSON reader for the design file
proc json_value {text indexName} {
    upvar $indexName at
    regexp -start $at -indices {\S} $text found
    set at [lindex $found 0]
    set head [string index $text $at]
    if {$head eq "\{"} {
        set result {}
        incr at
        while 1 {
            regexp -start $at -indices {\S} $text found
            set at [lindex $found 0]
            if {[string index $text $at] eq "\}"} { incr at; return $result }
            if {[string index $text $at] eq ","} { incr at; continue }
            set key [json_value $text at]
            regexp -start $at -indices {:} $text found
            set at [expr {[lindex $found 0] + 1}]
            dict set result $key [json_value $text at]
        }
    } elseif {$head eq "\["} {
        set result {}
        incr at
        while 1 {
            regexp -start $at -indices {\S} $text found
            set at [lindex $found 0]
            if {[string index $text $at] eq "\]"} { incr at; return $result }
            if {[string index $text $at] eq ","} { incr at; continue }
            lappend result [json_value $text at]
        }
    } elseif {$head eq "\""} {
        regexp -start $at -indices {"((?:[^"\\]|\\.)*)"} $text found inner
        set at [expr {[lindex $found 1] + 1}]
        return [subst -nocommands -novariables [string range $text {*}$inner]]
    } else {
        regexp -start $at -indices {[^,\]\}\s]+} $text found
        set at [expr {[lindex $found 1] + 1}]
        return [string range $text {*}$found]
    }
}

# sources, without simulation models of macros and kit cells
set includes {}
set channel [open $sources r]
set text [read $channel]
close $channel
if {[string match *.json $sources]} {
    set at 0
    set design [json_value $text at]
    if {[dict get $design top] ne $level} { error "$sources has top [dict get $design top], not $level" }
    set files [dict get $design files]
    if {[dict exists $design inc]} { set includes [dict get $design inc] }
} else {
    set files [lsearch -all -inline -not [split $text] {}]
}
set files [lsearch -all -inline -not -regexp $files {^(macros|tb)/}]
if {![llength $files]} { error "no RTL files in $sources" }
foreach file $files { if {![file isfile $file]} { error "RTL file missing: $file" } }

# libraries at the slow corner, macros last
set library_folder [file join $kit lib NLDM]
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain -directory $library_folder asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "expected one $group ${flavour}VT SS Liberty file, found [llength $found]" }
        read_liberty $found
    }
}
set macros [dict get {bfp_tile {fakeram_256x64 fakeregfile_64x64} bfp_top {}} $level]
foreach macro $macros {
    read_liberty [file join $library_folder $macro.lib]
}

# hardened blocks stay instances, timed by their own views where SYNTH_BLOCK_LIBS names them
set blocks [dict get {bfp_tile {} bfp_top {bfp_tile}} $level]
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach view $::env(SYNTH_BLOCK_LIBS) { read_liberty $view }
}

# wires of the process
read_lef -tech [file join $kit lef asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    read_lef -library [file join $kit lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef -library [file join $kit lef $macro.lef]
}

# cells
# Flip-flops are kept to DFFHQN, whose scan twin SDFH replaces them after the floorplan. Scan cells,
# clock gates and latches come only from the RTL's own instances. Full and half adders are left out
# so that the hash trees stay XOR2 and XNOR2, because the sum output of FAx1 is slow under load.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* FAx1_ASAP7_75t_* HAxp5*}
set tie [lindex $flavours 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tie H] -low [list TIELOx1_ASAP7_75t_$tie L] -per_port

# registers stay as written, for equivalence checking and the scan chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}[concat {*}[lmap folder $includes { list -include $folder }]] \
    {*}[concat {*}[lmap block $blocks { list -blackbox $block }]] {*}$files

# constraints of the functional mode at the slow corner
set ::env(CORNER) WC
# the constraints read the long-life settings and the port budget procedures
set ::env(DESIGN_HOME) /opt/signoff
read_sdc -read_dir build/longlife constraints/$level.sdc

set_thread_count $threads
file mkdir $output
synthesize -stages [file join $output stages]

report_results
report_cell_usage -flat > [file join $output cells.txt]
report_design_area > [file join $output area.txt]
report_checks -path_count 20 > [file join $output paths.txt]
write_netlist [file join $output $level.v]
write_register_record [file join $output registers.tsv]
