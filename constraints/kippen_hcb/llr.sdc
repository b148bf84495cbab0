# llr ingress, west edge
set llr_budget 305.0
if {$timing_mode eq "shift"} {
    set llr_budget $shift_budget
}
set llr_inputs [get_ports {s_llr_tdata[*] s_llr_tvalid s_llr_tlast s_llr_tuser}]

set_input_delay {*}$outside -max $llr_budget $llr_inputs
set_input_delay {*}$outside -min 0.0 $llr_inputs
set_output_delay {*}$outside -max $llr_budget [get_ports s_llr_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_llr_tready]
