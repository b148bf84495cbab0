# bank queue credits to the crossbar
set_output_delay {*}$outside -max $output_budget [get_ports {credit_return[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {credit_return[*]}]
