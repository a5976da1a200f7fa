# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# LOADS
set_load 10 [all_outputs]
set_load 15 [get_ports {sym_valid sym_data[*] sym_last}]
set_load 5 [get_ports mf_ready]
