# codeblock end marker
set_input_delay {*}$outside -max $input_budget [get_ports marker_valid]
set_input_delay {*}$outside -min 0.0 [get_ports marker_valid]
