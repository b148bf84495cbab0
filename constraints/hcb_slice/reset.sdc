# synchronous reset, registered in the top
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
