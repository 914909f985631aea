set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {![dict exists {func 1 shift 1} $mode]} { error "bfp_top.sdc: unknown mode $mode" }

# core clock
set core_period [dict get {func 1000.0 shift 10000.0} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
set fabric_period [dict get {func 1111.0 shift 10000.0} $mode]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# scan enable
# Sign-off holds scan_en at the value of its mode. The flow leaves it free, so that shift paths
# get hold repair beside the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is 0 in functional mode and 1 while shifting
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ageing and transition limits
source build/longlife/bfp_top.tcl

# drivers and loads
# Timing views are written without drivers, since a driver on a clock pin would be counted into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# row streams
set rows_in [get_ports {s_row*_tdata[*] s_row*_tkeep[*] s_row*_tuser s_row*_tlast s_row*_tvalid}]
set_input_delay {*}$core_outside -max 400 $rows_in
set_input_delay {*}$core_outside -min 0 $rows_in
set_output_delay {*}$core_outside -max 500 [get_ports {s_row*_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {s_row*_tready}]

# line output
set line_out [get_ports {m_line_tdata[*] m_line_tkeep[*] m_line_tuser[*] m_line_tlast m_line_tvalid}]
set_output_delay {*}$core_outside -max 500 $line_out
set_output_delay {*}$core_outside -min 0 $line_out
set_input_delay {*}$core_outside -max 400 [get_ports m_line_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_line_tready]

# feedthrough
set_input_delay {*}$fabric_outside -max 500 [get_ports {ft_in_data[*]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ft_in_data[*]}]
set_output_delay {*}$fabric_outside -max 500 [get_ports {ft_out_data[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ft_out_data[*]}]

# raw resets
# core_rst_n and fabric_rst_n are asynchronous at the pins and reach only the first stage of their
# domain's synchronizer. A bound of one period keeps that wire short, and hold has no meaning for
# a level that the second stage resamples.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# no hold check on the asynchronous core reset, as above
set_false_path -hold -from [get_ports core_rst_n]
# bound on the asynchronous fabric reset, as for the core reset
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
# no hold check on the asynchronous fabric reset, as above
set_false_path -hold -from [get_ports fabric_rst_n]

# scan, chains 0 to 35 on core_clk and 36 to 37 on fabric_clk
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set fabric_scan_in [get_ports {scan_in[36] scan_in[37]}]
set fabric_scan_out [get_ports {scan_out[36] scan_out[37]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 400 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 500 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# scan enable, read in both domains
# scan_en is held in every sign-off mode. Only the flow, which leaves it free, times it at the
# functional clocks, and an input delay of 0 there gives its buffer tree the whole cycle.
set scan_enable_budget [expr {[info exists ::env(SIGNOFF_MODE)] ? 400 : 0}]
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $scan_enable_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# scan_en carries an input delay on each clock for that clock's own registers. The two clocks are
# asynchronous, so in the flow, which leaves scan_en free, a path from one clock's reference through
# scan_en to the other's registers is false. Sign-off holds scan_en by case analysis, so no such path.
if {![info exists ::env(SIGNOFF_MODE)]} {
    # fabric reference of scan_en against the core registers
    set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    # core reference of scan_en against the fabric registers
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
    # Setup on scan_en and on the tile chains' gated scan ports is left to sign-off, whose shift mode
    # times them at 10 ns and whose functional mode holds scan_en at 0; the flow keeps their hold.
    set_false_path -setup -from [get_ports scan_en]
    set tile_chains {}
    for {set chain 0} {$chain < 32} {incr chain} { lappend tile_chains $chain }
    # as above, for the tile chains' scan inputs
    set_false_path -setup -from [get_ports [lmap chain $tile_chains { string cat "scan_in\[$chain\]" }]]
    # as above, for the tile chains' scan outputs
    set_false_path -setup -to [get_ports [lmap chain $tile_chains { string cat "scan_out\[$chain\]" }]]
}
