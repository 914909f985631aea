# start phase of each batch in status word 5 bit 2, and revision 0x0103
# The two registers and their next-state logic go on the island nearest the flush register, the select of
# bit 322 on the island nearest its output register. Spare flip-flops have only QN, so the muxes take the
# inverted register outputs:
#   start_build        <= rst_n & (flush_seen ? phase_seen : start_build)           aoi, nand, inv
#   status_start_build <= rst_n & (flush_seen ? start_build : status_start_build)   oai, nand, inv
#   line_data_n[322]   <= status_load ? ~status_start_build : ~in_data[66]          oai, inv
# Nets of the base layout that carry the inputs, each taken at a driver near the island:
#   flush_seen net297747, ~flush_seen net290929, ~phase_seen net290957, core rst_n net297750,
#   status_load net302166, ~status_load net302205, ~in_data[66] net294984
set flush_seen_net net297747
set flush_seen_n_net net290929
set phase_seen_n_net net290957
set reset_n_net net297750
set status_load_net net302166
set status_load_n_net net302205
set data_n_net net294984

# scan: both flops go into chain 35 between two neighbouring status registers, a link of the top's own
# core_clk flops beside the island
set chain_from {u_status.build_low[11]$_DFFE_PP_}
set chain_to {u_status.build_low[10]$_DFFE_PP_}

# start registers on the island nearest both the flush register and the scan link
lassign [eco_location {u_status.flush_seen$_DFF_P_}] flush_x flush_y
lassign [eco_location $chain_from] link_x link_y
set x [expr {($flush_x + $link_x) / 2}]
set y [expr {($flush_y + $link_y) / 2}]
set start_flop [eco_spare flop $x $y]
set status_flop [eco_spare flop $x $y]
set start_mux [eco_spare aoi $x $y]
set status_mux [eco_spare oai $x $y]
set start_and [eco_spare nand $x $y]
set status_and [eco_spare nand $x $y]
set start_next [eco_spare inv_small $x $y]
set status_next [eco_spare inv_small $x $y]
set status_drive [eco_spare buf_large $x $y]

foreach net {eco_start_q_n eco_start_mux eco_start_and eco_start_d eco_status_q_n eco_status_mux
        eco_status_and eco_status_d eco_status_out_n} {
    eco_new_net $net
}

# start_build: the flush samples phase_seen
eco_connect $start_mux/A1 $flush_seen_net
eco_connect $start_mux/A2 $phase_seen_n_net
eco_connect $start_mux/B1 $flush_seen_n_net
eco_connect $start_mux/B2 eco_start_q_n
eco_connect $start_mux/Y eco_start_mux
eco_connect $start_and/A $reset_n_net
eco_connect $start_and/B eco_start_mux
eco_connect $start_and/Y eco_start_and
eco_connect $start_next/A eco_start_and
eco_connect $start_next/Y eco_start_d
eco_connect $start_flop/D eco_start_d
eco_connect $start_flop/QN eco_start_q_n

# status_start_build: the flush takes start_build's old value
eco_connect $status_mux/A1 $flush_seen_net
eco_connect $status_mux/A2 eco_status_q_n
eco_connect $status_mux/B1 $flush_seen_n_net
eco_connect $status_mux/B2 eco_start_q_n
eco_connect $status_mux/Y eco_status_mux
eco_connect $status_and/A $reset_n_net
eco_connect $status_and/B eco_status_mux
eco_connect $status_and/Y eco_status_and
eco_connect $status_next/A eco_status_and
eco_connect $status_next/Y eco_status_d
eco_connect $status_flop/D eco_status_d
eco_connect $status_flop/QN eco_status_q_n

# the x1 flop drives only its island: a BUFx4 carries it to the output island and the next scan flop
eco_connect $status_drive/A eco_status_q_n
eco_connect $status_drive/Y eco_status_out_n

# scan link cut in two
set link [[eco_pin $chain_to/SI] getNet]
if {$link ne [[eco_pin $chain_from/QN] getNet]} { eco_fail "$chain_from does not drive the scan input of $chain_to" }
set scan_enable [[[eco_pin $chain_to/SE] getNet] getName]
eco_connect $start_flop/SI [$link getName]
eco_connect $start_flop/SE $scan_enable
eco_connect $status_flop/SI eco_start_q_n
eco_connect $status_flop/SE $scan_enable
eco_connect $chain_to/SI eco_status_out_n

# bit 322 of the output register: the status beat takes ~status_start_build
set register {u_output.line_data_n[322]$_DFF_P_}
lassign [eco_location $register] x y
set select [eco_spare oai $x $y]
set select_out [eco_spare inv_small $x $y]
eco_new_net eco_select_n
eco_new_net eco_select
eco_connect $select/A1 $status_load_net
eco_connect $select/A2 $data_n_net
eco_connect $select/B1 $status_load_n_net
eco_connect $select/B2 eco_status_out_n
eco_connect $select/Y eco_select_n
eco_connect $select_out/A eco_select_n
eco_connect $select_out/Y eco_select
eco_disconnect $register/D
eco_connect $register/D eco_select

# revision 0x0102 to 0x0103: bit 0's readers move from its tie-low net to the tie-high net beside it
set low {u_output.u_revision.g_bit[0].pair.low}
set high {u_output.u_revision.g_bit[0].pair.high}
set readers {}
foreach pin [[eco_net $low] getITerms] {
    if {[$pin isOutputSignal]} continue
    lappend readers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
if {[llength $readers] == 0} { eco_fail "no reader on $low" }
foreach reader $readers {
    eco_connect $reader $high
}

# hold of the first flop of chain 34 from its scan input port, the thinnest margin of flat timing at FF in
# release 1.2 (+0.57 ps): a spare buffer goes in front of its scan input
set register {g_stage[6].u_stage.tile_in_data_n[85]$_DFF_P_}
set scan_net [[[eco_pin $register/SI] getNet] getName]
lassign [eco_location $register] x y
set delay [eco_spare buf_small $x $y]
eco_new_net eco_scan_in_34
eco_connect $delay/A $scan_net
eco_connect $delay/Y eco_scan_in_34
eco_connect $register/SI eco_scan_in_34
