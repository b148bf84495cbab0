# scan, south edge
set test_budget 340.0
if {$timing_mode eq "shift"} {
    set test_budget $shift_budget
}

set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
