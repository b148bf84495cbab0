source [file dirname [info script]]/common.tcl
load_scenes 8_clock_tree placement

# port buffers
# An input that drives logic gets a buffer of its own at its pin, because every switching port
# needs a buffer or a pad ahead of logic. Inputs that reach only registers and buffers stay.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![$master isSequential]} {
      set logic 1
    }
  }
  if {$logic} {
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    puts "port buffer: [$bterm getName]"
  }
}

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
