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
# An adder's unused carry or sum output drives no net and so has no parasitics. Such drivers
# are counted apart, and only drivers with loads, or that cannot be found again, fail the item.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  verdict flat-timing/parasitics/$item_suffix 0 "the annotation report could not be read"
} else {
  set section [regexp -inline {Found \d+ unannotated drivers\.\n((?:\s+\S+\n)*)} $annotation]
  set unloaded 0
  set loaded {}
  foreach name [lindex $section 1] {
    set pin [get_pins -quiet $name]
    set loads 1
    if {$pin ne ""} {
      set loads 0
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net]]
      }
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {$unloaded + [llength $loaded] != $unannotated} {
    verdict flat-timing/parasitics/$item_suffix 0 \
      "the annotation report lists [expr {$unloaded + [llength $loaded]}] of its $unannotated unannotated drivers"
  } else {
    verdict flat-timing/parasitics/$item_suffix [expr {[llength $loaded] == 0 && $partial == 0}] \
      "[llength $loaded] drivers with loads but without parasitics ([join [lrange $loaded 0 4] {, }]),\
 $partial only partly annotated, $unloaded without loads"
  }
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
