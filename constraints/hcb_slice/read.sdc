# readout command
set read_ports [get_ports {read_valid read_base[*] read_groups[*]}]
set_input_delay {*}$outside -max $input_budget $read_ports
set_input_delay {*}$outside -min 0.0 $read_ports
