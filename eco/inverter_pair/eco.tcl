# two spare inverters in series into the data input of a register with setup and hold to spare
# (710.3 ps setup at SS and 53.0 ps hold at FF on the base layout)
set register {input_queue.g_entry[1].entry_data[126]$_DFF_P_}
set data [[[eco_pin $register/D] getNet] getName]
lassign [eco_location $register] x y
set first [eco_spare inv_small $x $y]
set second [eco_spare inv_small $x $y]

eco_new_net eco_inverter_pair_middle
eco_new_net eco_inverter_pair_out
eco_connect $first/A $data
eco_connect $first/Y eco_inverter_pair_middle
eco_connect $second/A eco_inverter_pair_middle
eco_connect $second/Y eco_inverter_pair_out
eco_connect $register/D eco_inverter_pair_out
