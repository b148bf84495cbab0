# commits to the tracker
set_output_delay {*}$outside -max $output_budget [get_ports commit_valid]
set_output_delay {*}$outside -min 0.0 [get_ports commit_valid]
