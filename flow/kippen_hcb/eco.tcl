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

# late port registers pulled in on the extracted layout, ahead of the repairs (port_skew.tcl)
# The aim is the sign-off bound less 10 ps, for the difference between this extraction and
# sign-off's (2.4 ps at the slow corner on top-31) and for the routing that follows.
source [file dirname [info script]]/port_skew.tcl
set port_margin 10.0
set offsets [port_offsets]
report_port_offsets $offsets $port_margin $work/reports/port_skew_before.txt
pull_in_late_ports $offsets $port_margin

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

# clock gates on enables still short of the aim
# The tree's repairs size the gates up to the DC variants, whose enable setup is 58 to 73 ps at
# the slow corner against 34 to 41 ps for ICGx1 to ICGx5. On top-33 the gate of six write-back
# registers, whose enable comes from m_wb_tready, missed by 0.7 ps with ICGx5p33DC. A swap is
# kept where the enable gains and neither the worst setup nor the worst hold of the whole
# layout gets worse than before or than the aims.
set plain_gate {ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5p33DC ICGx5 ICGx6p67DC ICGx5 ICGx8DC ICGx5}
set swapped 0
foreach cell [get_cells -filter "ref_name =~ ICGx*DC_ASAP7_75t_*"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set setup [get_property $enable slack_max]
  if {$setup >= $setup_aim} {
    continue
  }
  set master [get_property $cell ref_name]
  regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour
  set worst_setup [worst_slack -max]
  set worst_hold [worst_slack -min]
  replace_cell $cell [dict get $plain_gate $base]_ASAP7_75t_$flavour
  if {[get_property $enable slack_max] <= $setup
      || [worst_slack -max] < min($worst_setup, $setup_aim)
      || [worst_slack -min] < min($worst_hold, $eco_hold_margin)} {
    replace_cell $cell $master
    continue
  }
  puts "clock gate [get_full_name $cell] from $master to [get_property $cell ref_name], enable $setup to [get_property $enable slack_max] ps"
  incr swapped
}
puts "swapped $swapped clock gates"

# cells on ends still short of the aim to the faster threshold voltage, one at a time, kept where
# the end gains and hold keeps its margin
set faster 0
set slow_cells {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_L"] {
  set out [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $out] != 1} {
    continue
  }
  set slack [get_property $out slack_max]
  if {$slack < $setup_aim} {
    lappend slow_cells [list $slack $cell]
  }
}
foreach entry [lsort -real -index 0 $slow_cells] {
  lassign $entry unused cell
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set out [get_pins -of_objects $cell -filter "direction == output"]
  set setup [get_property $out slack_max]
  if {$setup >= $setup_aim} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set master [get_property $cell ref_name]
  replace_cell $cell [string range $master 0 end-1]SL
  if {[get_property $out slack_min] < $eco_hold_margin || [get_property $out slack_max] <= $setup} {
    replace_cell $cell $master
  } else {
    incr faster
  }
  $inst setDoNotTouch $held
}
puts "faster threshold voltage on $faster cells of [llength $slow_cells] on ends short of $setup_aim ps"

# a later clock for registers whose data still ends short of the aim
# Deep paths of the address logic ended 0.2 ps short on top-33 with every cell on them at the
# fastest threshold voltage. A register whose own paths out and whose hold both have room gets
# one buffer ahead of its clock pin, which is kept where its data gains while its paths out keep
# the aim and its hold keeps the margin. The clock check bounds a port register's clock against
# the mean, so a port register takes the buffer only where its offset, as measured ahead of the
# repairs, stays 15 ps inside the aim of that bound in every scene.
set port_room {}
dict for {scene figures} $offsets {
  dict for {pin offset} [dict get $figures pins] {
    set room [expr {[dict get $figures limit] - $port_margin - $offset}]
    if {![dict exists $port_room $pin] || $room < [dict get $port_room $pin]} {
      dict set port_room $pin $room
    }
  }
}
set skew_buffer BUFx2_ASAP7_75t_SL
set delayed 0
set late_ends {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin slack_max] < $setup_aim} {
    lappend late_ends $pin
  }
}
foreach data $late_ends {
  set cell [get_cells -of_objects $data]
  set master [get_property $cell ref_name]
  if {![string match *DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set clock [get_pins -of_objects $cell -filter "is_clock"]
  if {[llength $clock] != 1} {
    continue
  }
  if {[dict exists $port_room [get_full_name $clock]] && [dict get $port_room [get_full_name $clock]] < 15.0} {
    puts "clock of [get_full_name $cell] left: a port register with [dict get $port_room [get_full_name $clock]] ps of room"
    continue
  }
  set outs [get_pins -of_objects $cell -filter "direction == output"]
  set setup [get_property $data slack_max]
  set out_setup [tcl::mathfunc::min {*}[lmap out $outs {get_property $out slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    expr {[get_property $pin slack_min] eq "" ? 1e9 : [get_property $pin slack_min]}}]]
  if {$out_setup < $setup_aim + 5 || $hold < $eco_hold_margin + 5} {
    puts "clock of [get_full_name $cell] left: setup $setup, out $out_setup, hold $hold ps"
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  lassign [$inst getLocation] x y
  set buffer [get_full_name [insert_buffer -load_pins $clock -buffer_cell $skew_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_skew -net_name clock_skew]]
  set new_setup [get_property $data slack_max]
  set new_out [tcl::mathfunc::min {*}[lmap out $outs {get_property $out slack_max}]]
  set new_hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    expr {[get_property $pin slack_min] eq "" ? 1e9 : [get_property $pin slack_min]}}]]
  if {$new_setup <= $setup || $new_out < $setup_aim || $new_hold < $eco_hold_margin} {
    # remove_buffers with no instance takes out every buffer
    if {[llength [get_cells $buffer]] != 1} {
      error "clock skew buffer $buffer not found"
    }
    remove_buffers [get_cells $buffer]
    puts "clock of [get_full_name $cell] not delayed: setup $setup to $new_setup, out $new_out, hold $new_hold ps"
    continue
  }
  puts "clock of [get_full_name $cell] delayed by $buffer: setup $setup to $new_setup, out $out_setup to $new_out, hold $hold to $new_hold ps"
  incr delayed
}
puts "delayed the clock of $delayed registers of [llength $late_ends] ends short of $setup_aim ps"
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

# port registers on the routed and extracted result
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
report_port_offsets [port_offsets] $port_margin $work/reports/port_skew_after.txt

save_stage 12_eco
