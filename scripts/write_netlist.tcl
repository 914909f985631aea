proc fail {message} {
    puts stderr "write_netlist: $message"
    exit 1
}

foreach name {NETLIST_DESIGN NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set design $::env(NETLIST_DESIGN)
if {![file isfile $design]} { fail "no layout $design" }
set platform $::env(FLOW_HOME)/platforms/asap7

# layout
if {[file extension $design] eq ".odb"} {
    read_db $design
} elseif {[file extension $design] eq ".def"} {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_64x64} {
        lappend lefs $platform/lef/$macro.lef
    }
    if {[info exists ::env(NETLIST_BLOCK_LEFS)]} {
        foreach lef $::env(NETLIST_BLOCK_LEFS) {
            if {![file isfile $lef]} { fail "no block abstract $lef" }
            lappend lefs $lef
        }
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $design
} else {
    fail "$design is neither .odb nor .def"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$design holds no design" }

# netlist without fill, decap and tap cells, which have no signal pins
set spacers {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} { lappend spacers [$cell getName] }
    }
}
write_verilog -remove_cells $spacers $::env(NETLIST_OUT)
puts "write_netlist: [$block getName] from $design to $::env(NETLIST_OUT)"

# parasitics estimated from placement, for a level that is not routed yet
if {[info exists ::env(NETLIST_ESTIMATE_SPEF)] && $::env(NETLIST_ESTIMATE_SPEF) ne ""} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
    foreach macro {fakeram_256x64 fakeregfile_64x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    if {[info exists ::env(NETLIST_BLOCK_LIBS)]} {
        foreach lib $::env(NETLIST_BLOCK_LIBS) {
            read_liberty $lib
        }
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(NETLIST_ESTIMATE_SPEF)
    puts "write_netlist: placement estimate of the parasitics in $::env(NETLIST_ESTIMATE_SPEF)"
}
