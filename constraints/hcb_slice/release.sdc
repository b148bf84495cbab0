# release with prior words and lane flags
set release_ports [get_ports {release_valid release_filler[*] release_zero[*] prior_data[*]}]
set_input_delay {*}$outside -max $input_budget $release_ports
set_input_delay {*}$outside -min 0.0 $release_ports
