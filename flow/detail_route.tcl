source [file dirname [info script]]/common.tcl
load_scenes 10_global_route global_routing
file mkdir $work/reports

detailed_route -output_drc $work/reports/route_drc.rpt -verbose 1

save_stage 11_detail_route
