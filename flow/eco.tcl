source [file dirname [info script]]/common.tcl
load_scenes 11_detail_route extracted
file mkdir $work/reports
report_scenes $work/reports/eco_before.txt

# hold and setup on extracted wires, then the touched nets are routed again
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $work/reports/eco_drc.rpt -verbose 1

save_stage 12_eco
