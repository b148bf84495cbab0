# decoder egress, east edge
set decoder_budget 270.0
if {$timing_mode eq "shift"} {
    set decoder_budget $shift_budget
}
set decoder_outputs [get_ports {m_dec_tdata[*] m_dec_tvalid m_dec_tlast m_dec_tuser[*]}]

set_output_delay {*}$outside -max $decoder_budget $decoder_outputs
set_output_delay {*}$outside -min 0.0 $decoder_outputs
set_input_delay {*}$outside -max $decoder_budget [get_ports m_dec_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_dec_tready]
