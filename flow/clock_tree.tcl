source [file dirname [info script]]/common.tcl
load_stage 7_detail_place

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

# macros off the tree
# The tree builder would put the macro clock pins on a tree of their own, clocked well ahead of
# the registers, so they are taken off and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tree_macro_masters} {
    set pin [$inst findITerm $clock_port]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# The bounds on skew and register slew are options of the tree builder at hand, so a hook gives them.
source [file dirname [info script]]/../tools/clock_tree.tcl
clock_tree_synthesis -root_buf $tree_root -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter {*}[tree_bound_options $tree_max_skew $tree_max_slew]

# macros on the register tree
# Each macro clock pin gets a buffer of its own, fed from a point of the tree ahead of every
# clock gate. Of the points within 30 um, the one is taken whose arrival plus one leaf stage
# comes closest to the mean register arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# nets ahead of the clock gates
set free_nets {}
set front [list [[$block findBTerm $clock_port] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $free_nets [$output getName]]} {
      lappend front $output
    }
  }
}

# mean register arrival
set register_sum 0.0
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    continue
  }
  set register_sum [expr {$register_sum + [arrival $pin]}]
  incr register_count
}
set mean_arrival [expr {$register_sum / $register_count}]

# taps and the leaf stage
set taps {}
set stage_sum 0.0
set stage_count 0
dict for {name unused} $free_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    lappend taps [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [arrival [get_pins $pin_name]] $net]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
          set stage_sum [expr {$stage_sum + [arrival [get_pins $load_name]] - [arrival [get_pins $pin_name]]}]
          incr stage_count
          break
        }
      }
    }
  }
}
set leaf_stage [expr {$stage_sum / $stage_count}]
puts [format "macro clock: mean register arrival %.1f ps, leaf stage %.1f ps" $mean_arrival $leaf_stage]

proc best_tap {pin_x pin_y stage} {
  set best ""
  set best_cost 1e12
  foreach tap $::taps {
    lassign $tap x y time net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set cost [expr {abs($time + $stage - $::mean_arrival) + ($distance > 30.0 ? 1000.0 + $distance : 0.0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $distance]
    }
  }
  return $best
}

set buffers {}
set index 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  lassign [best_tap $pin_x $pin_y $leaf_stage] net distance
  $pin connect $net
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set buffer [insert_buffer -buffer_cell $tree_macro_buffer -load_pins [get_pins $name] \
    -location [list $pin_x $pin_y] -buffer_name macro_clock_$index -net_name macro_clock_$index]
  lappend buffers [list [get_full_name $buffer] $name $pin_x $pin_y]
  incr index
}

# A buffer that drives a macro pin is slower than a leaf stage, so each buffer is moved once
# more, to the tap that suits the stage measured on it.
estimate_parasitics -placement
foreach entry $buffers {
  lassign $entry buffer name pin_x pin_y
  set input [[$block findInst $buffer] findITerm A]
  set stage [expr {[arrival [get_pins $name]] - [arrival [get_pins $buffer/A]]}]
  lassign [best_tap $pin_x $pin_y $stage] net distance
  $input disconnect
  $input connect $net
  puts [format "macro clock: %s from %s, %.1f um away, stage %.1f ps" $name [$net getName] $distance $stage]
}

detailed_placement
check_placement
estimate_parasitics -placement
file mkdir $work/reports
report_clock_latency > $work/reports/clock_latency.rpt
report_clock_skew > $work/reports/clock_skew.rpt
puts [exec cat $work/reports/clock_latency.rpt]

save_stage 8_clock_tree
