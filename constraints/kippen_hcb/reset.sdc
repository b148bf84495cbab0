# asynchronous reset
# rst_n has no timing relation to clk and is taken in by the two-stage synchronizer, so only its
# delay to the synchronizer's clear pins is bounded, to one functional period, and removal is not checked
set_max_delay -ignore_clock_latency 678.168 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
