set broadcast_hold 23
set_input_delay {*}$outside -min 12 [get_ports {rst_n idx_data* drn_pop}]
set_input_delay {*}$outside -min $broadcast_hold [get_ports {tbl_* idx_valid idx_swap idx_slot* idx_plane* idx_first idx_last}]
set_output_delay {*}$outside -min -35 [get_ports {drn_valid drn_data*}]
