set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {![dict exists {func 1 shift 1} $mode]} { error "bfp_tile.sdc: unknown mode $mode" }

# core clock
set period [dict get {func 1000.0 shift 10000.0} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# typical-only macro views
foreach macro {fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# ageing and transition limits
source build/longlife/bfp_tile.tcl

# drivers and loads
# Timing views are written without drivers, since a driver on the clock pin would be counted into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
# The top keeps 60% of the cycle outside each port, for its staging registers beside the tuple and
# credit pins, for the merge node of the column on the line output (whose ready it forms without a
# register) and for the clock skew between the levels. The tile keeps 40% for the paths to and from
# its port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.6 * $period}]
set output_budget [expr {0.6 * $period}]

# tuple input and credit
set tuple_in [get_ports {in_valid in_kind[*] in_data[*]}]
set_input_delay {*}$outside -max $input_budget $tuple_in
set_input_delay {*}$outside -min 0 $tuple_in
set_output_delay {*}$outside -max $output_budget [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# line output
set line_out [get_ports {line_valid line_data[*] line_user[*]}]
set_output_delay {*}$outside -max $output_budget $line_out
set_output_delay {*}$outside -min 0 $line_out
set_input_delay {*}$outside -max $input_budget [get_ports line_ready]
set_input_delay {*}$outside -min 0 [get_ports line_ready]

# reset, synchronous to core_clk
# rst_n leaves a register of the top beside this pin and reaches every register of the tile, so the
# tile keeps 60% of the cycle for its reset tree and the top 40% for the register and its wire.
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan enable
# scan_en is held in functional mode and settles long before the shift clock starts. Only the flow,
# which leaves it free, times it at the functional clock, and an input delay of 0 there gives its
# buffer tree the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
