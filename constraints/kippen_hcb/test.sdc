# scan, south edge
set test_budget 340.0
if {$timing_mode eq "shift"} {
    set test_budget $shift_budget
}

set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# In func, scan_en is held low, so scan_in reaches only scan inputs that the flops do not select,
# and scan_out only repeats the last flop of each chain, which nothing outside reads. Their setup
# is judged in mode shift alone. Hold stays checked.
if {$timing_mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
