# metal-only edit of a routed database: the ECO's script maps gates onto spares and moves pins, and every
# net whose pins change loses its wiring, to be routed again in the scratch session
proc eco_fail {message} {
    puts stderr "eco: $message"
    exit 1
}

foreach name {ECO_DATABASE ECO_SCRIPT ECO_PATCHED_DEF ECO_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { eco_fail "$name is not set" }
}
read_db $::env(ECO_DATABASE)
set ::eco_block [ord::get_db_block]
set ::eco_touched [dict create]
set ::eco_used [dict create]

# names as the netlist prints them, or with the brackets escaped as in the DEF
proc eco_escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { set inst [$::eco_block findInst [eco_escaped $name]] }
    if {$inst eq "NULL"} { eco_fail "no instance $name" }
    return $inst
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} { set net [$::eco_block findNet [eco_escaped $name]] }
    if {$net eq "NULL"} { eco_fail "no net $name" }
    return $net
}

# an instance's origin in um
proc eco_location {name} {
    set dbu [$::eco_block getDbUnitsPerMicron]
    lassign [[eco_inst $name] getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc eco_pin {name} {
    set cut [string last / $name]
    set inst [eco_inst [string range $name 0 [expr {$cut - 1}]]]
    set pin [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$pin eq "NULL"} { eco_fail "no pin $name" }
    return $pin
}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

# the nearest spare of a role (inv_small, nand, flop, ...) that is still free, from a point in um
# A spare counts as free while its inputs sit on the island's tie-low net and its output is open.
proc eco_spare {role x y} {
    set dbu [$::eco_block getDbUnitsPerMicron]
    set best ""
    set best_distance 0
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[0-9\]+_${role}(_\[0-9\]+)?\$" $name]} continue
        if {[dict exists $::eco_used $name]} continue
        set free 1
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} continue
            set net [$pin getNet]
            if {[$pin isOutputSignal]} {
                if {$net ne "NULL"} { set free 0 }
            } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                if {[[$pin getMTerm] getName] ne "CLK"} { set free 0 }
            }
        }
        if {!$free} continue
        lassign [$inst getLocation] px py
        set distance [expr {abs($px - $x * $dbu) + abs($py - $y * $dbu)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { eco_fail "no free spare $role" }
    dict set ::eco_used $best 1
    puts [format "eco: spare %s for %s, %.2f um from (%.2f, %.2f)" $best $role [expr {double($best_distance) / $dbu}] $x $y]
    return $best
}

# spares and their tie nets are dont_touch, which the edit must lift on what it changes
proc eco_release {pin net} {
    [$pin getInst] setDoNotTouch 0
    foreach each [list [$pin getNet] $net] {
        if {$each ne "NULL" && $each ne ""} { $each setDoNotTouch 0 }
    }
}

proc eco_disconnect {pin_name} {
    set pin [eco_pin $pin_name]
    eco_release $pin ""
    eco_touch [$pin getNet]
    $pin disconnect
}

proc eco_connect {pin_name net_name} {
    set pin [eco_pin $pin_name]
    set net [eco_net $net_name]
    puts "eco: [$pin getName] from [expr {[$pin getNet] eq "NULL" ? "no net" : [[$pin getNet] getName]}] to [$net getName]"
    eco_release $pin $net
    eco_touch [$pin getNet]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    eco_touch $net
}

# a new net, named by the ECO
proc eco_new_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} { eco_fail "net $name exists" }
    set net [odb::dbNet_create $::eco_block $name]
    $net setSigType SIGNAL
    return $name
}

# a net whose pins stay, routed again all the same
proc eco_reroute {net_name} {
    eco_touch [eco_net $net_name]
}

source $::env(ECO_SCRIPT)
if {[dict size $::eco_touched] == 0} { eco_fail "the ECO touches no net" }

# wiring of the touched nets goes; a net left with no pins is removed
set listed {}
foreach name [lsort [dict keys $::eco_touched]] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        puts "eco: net $name has no pins left and is removed"
        odb::dbNet_destroy $net
        continue
    }
    if {$pins == 1} {
        puts "eco: net $name has one pin left and no wiring"
        continue
    }
    lappend listed $name
}
set handle [open $::env(ECO_NETS) w]
puts $handle [join $listed \n]
close $handle
puts "eco: [llength $listed] nets touched: [join $listed { }]"
write_def $::env(ECO_PATCHED_DEF)
if {[info exists ::env(ECO_PATCHED_DB)]} { write_db $::env(ECO_PATCHED_DB) }
