# scan chains
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan enable
set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
