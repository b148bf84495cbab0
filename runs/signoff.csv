name,figure,value
hcb_slice,bench_egress_bound_llr_per_cycle,58.95
hcb_slice,bench_llr_per_cycle,57.07
hcb_slice,cell_area_um2,10421.1
hcb_slice,core_area_um2,35298.3
hcb_slice,die_area_um2,35308
hcb_slice,excepted_endpoints,0
hcb_slice,exceptions,1
hcb_slice,hold_slack_ns,0.006434
hcb_slice,period_ns,0.678168
hcb_slice,power_mw,148.792
hcb_slice,setup_slack_ns,0.022547
hcb_slice,synth_cells,40725
hcb_slice,timed_endpoints,90632
hcb_slice,wire_length_um,438320
kippen_hcb,bench_egress_bound_llr_per_cycle,58.95
kippen_hcb,bench_llr_per_cycle,57.07
kippen_hcb,cell_area_um2,23987.7
kippen_hcb,core_area_um2,220777
kippen_hcb,die_area_um2,220864
kippen_hcb,excepted_endpoints,48
kippen_hcb,exceptions,5
kippen_hcb,hold_slack_ns,0.007193
kippen_hcb,max_delays_ns,0.678168
kippen_hcb,period_ns,0.678168
kippen_hcb,power_mw,760.094
kippen_hcb,setup_slack_ns,0.007532
kippen_hcb,synth_cells,101234
kippen_hcb,timed_endpoints,171158
kippen_hcb,wire_length_um,2.00698e+06
