source [file dirname [info script]]/common.tcl
load_scenes 8_clock_tree placement

# limits, then setup and hold in every scene
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $work/reports
report_scenes $work/reports/tree_repair_slack.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $work/reports/tree_repair_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $work/reports/tree_repair_hold.rpt

save_stage 9_tree_repair
