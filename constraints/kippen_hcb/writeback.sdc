# harq write-back, north edge
set writeback_budget 340.0
if {$timing_mode eq "shift"} {
    set writeback_budget $shift_budget
}
set writeback_outputs [get_ports {m_wb_tdata[*] m_wb_tvalid m_wb_tlast m_wb_tuser[*]}]

set_output_delay {*}$outside -max $writeback_budget $writeback_outputs
set_output_delay {*}$outside -min 0.0 $writeback_outputs
set_input_delay {*}$outside -max $writeback_budget [get_ports m_wb_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_wb_tready]
