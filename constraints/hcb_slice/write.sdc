# word writes from the crossbar
set write_ports [get_ports {write_valid[*] write_bank[*] write_row[*] write_data[*] write_mask[*] write_plain[*]}]
set_input_delay {*}$outside -max $input_budget $write_ports
set_input_delay {*}$outside -min 0.0 $write_ports
