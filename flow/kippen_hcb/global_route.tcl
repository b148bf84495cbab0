source [file dirname [info script]]/../common.tcl
set modes {func shift}
load_scenes 9_tree_repair placement
file mkdir $work/reports

# The top goes on to detailed routing with whatever overflow is left, so that the router's
# markers show where the layout is short of tracks. The overflow is in the stage's report.
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
global_route -congestion_report_file $work/reports/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_scenes $work/reports/global_route_before_repair.txt

# repair on the routes, which are then mended where cells moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -allow_congestion
check_placement

# antennas
# The technology LEF has no antenna rules, so the check is expected to find nothing; any
# violation it reports is repaired with metal bridges, since the library has no diode.
check_antennas -report_file $work/reports/antenna_global_route.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -jumper_only
}

estimate_parasitics -global_routing
report_scenes $work/reports/global_route_slack.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $work/reports/global_route_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $work/reports/global_route_hold.rpt

save_stage 10_global_route
