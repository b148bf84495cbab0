# the top's repair on the routed layout: one round on extracted wires as at the slice, then the
# router-aware repair loop, which routes and extracts again after each round and undoes a round
# that loses
source [file dirname [info script]]/../common.tcl
set modes {func shift}
# The first round aims 10 ps past zero, since it left ends 3 to 5 ps short on a few paths of the
# address and crossbar logic (top-23).
set setup_margin 10
set eco_hold_margin 5

load_scenes 11_detail_route extracted
file mkdir $work/reports
report_scenes $work/reports/eco_before.txt

# The repair stopped on price in top-24 with 39,024 um2 free (RSZ-9933), 5.7 ps short on two
# paths of logic depth; a higher price of period lets it size and buffer further.
set_opt_config -area_per_period 20

# Hold repair behind the tree pads the port inputs with delay cells sized for the fast corner. Left
# barred here, they cannot be sized down where the slow corner then misses setup, as on the prior
# inputs of top-31 (0.0 ps after this stage, -1.0 ps flat, with 24 ps of hold to spare).
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

global_route -start_incremental

# port buffers, again
# The buffer removal of the repair behind the tree can take out an input's buffer, as it did at
# s_prior_tvalid in top-26, where an AND gate then met the port. Such inputs get a buffer back
# here, and the buffers and inverters at every port are held from now on. Hold repair's delay
# cells count as buffers, and stay free for the repairs below.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]] && ![$master isSequential]} {
      set logic 1
    }
  }
  if {$logic} {
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name port_buffer -net_name port_net
    puts "input buffer at [$bterm getName]"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $work/reports/eco_drc.rpt -verbose 1

# Rerouting moves the last few ps on those paths. The loop closed them from -5.7 to +0.1 ps in
# a trial on top-24's routed layout; it aims 8 ps further and may run six rounds.
repair_routed_timing -rounds 6 -setup_margin 8 -hold_margin $eco_hold_margin -all_gains \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -route_args [list -output_drc $work/reports/eco_drc.rpt -verbose 1]
check_placement

# delay cells and port buffers on ends still short of the aim
# Hold repair sizes the delay cells on the prior inputs for the fast corner, at which their clock
# arrives late, so a few of them left the slow corner without setup margin while 24 ps of hold
# remained (top-31). The port buffers are held against the repairs above, and the one at
# s_llr_tvalid drives a clock gate's enable, which missed setup by 1.1 ps in the sign-off run on
# top-31. Each such cell is sized one step at a time, and a step is kept only where setup gains
# and hold keeps its margin.
set setup_aim 8.0
set delay_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set buffer_steps {BUFx2 BUFx3 BUFx4f BUFx6f}
set short {}
foreach cell [get_cells -filter "ref_name =~ HB*xp67_ASAP7_75t_* || ref_name =~ BUF*_ASAP7_75t_*"] {
  set out [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $out slack_max]
  if {$slack >= $setup_aim} {
    continue
  }
  set master [get_property $cell ref_name]
  regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour
  if {[lsearch -exact $delay_steps $base] >= 0} {
    lappend short [list $slack $cell $delay_steps]
  } elseif {[[ord::get_db_block] findInst [get_full_name $cell]] ne "NULL"
            && [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]
            && [lsearch -exact $buffer_steps $base] >= 0
            && [llength [get_ports -quiet -of_objects [get_nets -of_objects \
                 [get_pins -of_objects $cell -filter "direction == input"]]]] > 0} {
    lappend short [list $slack $cell $buffer_steps]
  }
}
global_route -start_incremental
set sized 0
foreach entry [lsort -real -index 0 $short] {
  lassign $entry unused cell steps
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set out [get_pins -of_objects $cell -filter "direction == output"]
  while {1} {
    set master [get_property $cell ref_name]
    regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour
    set next [lindex $steps [expr {[lsearch -exact $steps $base] + 1}]]
    set setup [get_property $out slack_max]
    if {$next eq "" || $setup >= $setup_aim} {
      break
    }
    replace_cell $cell ${next}_ASAP7_75t_$flavour
    if {[get_property $out slack_min] < $eco_hold_margin || [get_property $out slack_max] <= $setup} {
      replace_cell $cell $master
      break
    }
    puts "sized [get_full_name $cell] from $master to ${next}_ASAP7_75t_$flavour, setup $setup to [get_property $out slack_max] ps"
    incr sized
  }
  $inst setDoNotTouch $held
}
puts "sized $sized cells of [llength $short] on ends short of $setup_aim ps"
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $work/reports/eco_drc.rpt -verbose 1

# the supply rail on the core's top edge (see edge_rail.tcl): its new via stacks go in once timing
# is repaired, and the signal nets in their way are routed again around them
source [file dirname [info script]]/edge_rail.tcl
set in_the_way {}
foreach net_name {VDD VSS} {
  lappend in_the_way {*}[join_edge_rail $net_name [ord::microns_to_dbu 0.05]]
}
if {[llength $in_the_way] > 0} {
  global_route -start_incremental
  foreach net $in_the_way {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $work/reports/edge_rail_drc.rpt -verbose 1
}

save_stage 12_eco
