source [file dirname [info script]]/common.tcl
set stage $::env(STAGE)
load_scenes $stage extracted
set reports $work/reports
file mkdir $reports

report_scenes $reports/${stage}_slack.txt
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_${name}_setup.rpt
  report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/${stage}_${name}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# clock arrivals at SS in func, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set block [ord::get_db_block]
set arrivals {}
set macro_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_arrivals [arrival $pin]
  } else {
    dict set arrivals [get_full_name [$pin instance]] [arrival $pin]
  }
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set all [concat $values $macro_arrivals]

# port registers, in func, where scan_en is held
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set port_offset 0.0
dict for {name unused} $port_registers {
  if {[dict exists $arrivals $name]} {
    set port_offset [expr {max($port_offset, abs([dict get $arrivals $name] - $mean))}]
  }
}

# router markers
drt::check_drc -output_file $reports/${stage}_drc.rpt
set markers [llength [regexp -all -inline {violation type} [exec cat $reports/${stage}_drc.rpt]]]

set summary [open $reports/${stage}_summary.txt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $summary "${name}_setup_wns_ps [format %.1f [worst_slack -max -scene $name]]"
  puts $summary "${name}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $name]]"
  puts $summary "${name}_hold_wns_ps [format %.1f [worst_slack -min -scene $name]]"
  puts $summary "${name}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $name]]"
}
puts $summary "register_arrival_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]"
puts $summary "register_arrival_mean_ps [format %.1f $mean]"
puts $summary "register_arrival_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]"
puts $summary "register_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]"
puts $summary "sink_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]"
puts $summary "macro_arrival_range_ps [format %.1f [tcl::mathfunc::min {*}$macro_arrivals]] [format %.1f [tcl::mathfunc::max {*}$macro_arrivals]]"
puts $summary "port_registers [dict size $port_registers]"
puts $summary "port_register_offset_ps [format %.1f $port_offset]"
puts $summary "router_markers $markers"
close $summary
