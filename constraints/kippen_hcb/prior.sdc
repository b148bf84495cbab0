# prior stream, north edge
set prior_budget 340.0
if {$timing_mode eq "shift"} {
    set prior_budget $shift_budget
}
set prior_inputs [get_ports {s_prior_tdata[*] s_prior_tvalid s_prior_tlast s_prior_tuser[*]}]

set_input_delay {*}$outside -max $prior_budget $prior_inputs
set_input_delay {*}$outside -min 0.0 $prior_inputs
set_output_delay {*}$outside -max $prior_budget [get_ports s_prior_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_prior_tready]
