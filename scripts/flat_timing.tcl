source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/pending.tcl
set reports $::env(REPORTS)
file mkdir $reports

# worst paths of both levels
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/setup_$mode\_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/hold_$mode\_$corner.rpt

# slack by check, against the pending list
set failures 0
foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  set endpoints [sta::endpoint_violation_count $path_delay]
  set detail [format "WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" $worst $total $endpoints]
  if {$worst >= 0} {
    puts [format "PASS  %-22s %s" flat-timing/$check/$item_suffix $detail]
  } elseif {[pending_row flat-timing/$check/$item_suffix] ne ""} {
    puts [format "OPEN  %-22s %s" flat-timing/$check/$item_suffix $detail]
  } else {
    puts [format "FAIL  %-22s %s" flat-timing/$check/$item_suffix $detail]
    incr failures
  }
}
if {$ideal} {
  puts "NOTE  $item_suffix timed with ideal clocks"
}
exit [expr {$failures ? 1 : 0}]
