source [file dirname [info script]]/common.tcl
load_stage 7_detail_place
set reports $work/reports
set mode $::env(MODE)
file mkdir $reports

# timing at SS with ideal clocks
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.rpt
set summary [open $reports/${mode}_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $summary
if {$mode ne "func"} {
  exit
}

# utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# congestion by global route
# The router's own report is read by a hook, since its messages differ from tool to tool.
source [file dirname [info script]]/../tools/layout_report.tcl
set congestion [route_figures $reports]

set summary [open $reports/layout_summary.txt w]
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f $utilization]"
dict for {name value} $congestion {
  puts $summary "$name $value"
}
close $summary
puts [exec cat $reports/func_summary.txt $reports/layout_summary.txt]
