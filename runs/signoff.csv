name,figure,value
hcb_slice,bench_egress_bound_llr_per_cycle,58.95
hcb_slice,bench_llr_per_cycle,57.03
hcb_slice,cell_area_um2,10421.1
hcb_slice,core_area_um2,35298.3
hcb_slice,die_area_um2,35308
hcb_slice,excepted_endpoints,0
hcb_slice,exceptions,1
hcb_slice,hold_slack_ns,0.006434
hcb_slice,period_ns,0.678168
hcb_slice,power_mw,148.784
hcb_slice,setup_slack_ns,0.022547
hcb_slice,synth_cells,40725
hcb_slice,timed_endpoints,90632
hcb_slice,wire_length_um,438320
