source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/pending.tcl
set reports $::env(REPORTS)
file mkdir $reports

# worst paths of both levels
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/setup_$mode\_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/hold_$mode\_$corner.rpt

# every driver of both levels carries parasitics, so that read_spef -path found its nets
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict flat-timing/parasitics/$item_suffix 0 "the annotation report could not be read"
} else {
  verdict flat-timing/parasitics/$item_suffix [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated drivers without parasitics, $partial only partly annotated"
}

# slack by check, against the pending list
foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  set endpoints [sta::endpoint_violation_count $path_delay]
  set detail [format "WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" $worst $total $endpoints]
  verdict flat-timing/$check/$item_suffix [expr {$worst >= 0}] $detail
}
if {$ideal} {
  puts "NOTE  $item_suffix timed with ideal clocks"
}
exit [expr {$failures ? 1 : 0}]
