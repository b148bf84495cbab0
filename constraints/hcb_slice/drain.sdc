# combined words to the readout
set drain_ports [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -max $output_budget $drain_ports
set_output_delay {*}$outside -min 0.0 $drain_ports
