# the spliced DEF as the flow's filled database, for its final report and stream
foreach name {ECO_DEF ECO_LEFS ECO_DATABASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "database.tcl: $name is not set" }
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DATABASE)
