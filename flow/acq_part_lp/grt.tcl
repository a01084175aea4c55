set_max_transition $data_max_transition [current_design]
