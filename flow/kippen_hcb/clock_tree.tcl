source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../../tools/clock_tree.tcl
load_stage 7_detail_place

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

proc arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc output_net {name} {
  [[$::block findInst $name] findITerm Y] getNet
}

# clock sinks by kind
set slice_pins {}
set prior_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master} {
    dict set slice_pins [$inst getName] [$inst findITerm $clock_port]
  } elseif {$master eq $prior_master} {
    lappend prior_pins [$inst findITerm $clock_port]
  }
}
if {[dict size $slice_pins] != 4 || [llength $prior_pins] != 4} {
  error "found [dict size $slice_pins] slices and [llength $prior_pins] prior macros, expected 4 of each"
}

# band and die centre from the placed slices
lassign $die_area die_x0 die_y0 die_x1 die_y1
set band_bottom $die_y0
set band_top $die_y1
dict for {name pin} $slice_pins {
  set box [[$pin getInst] getBBox]
  if {[microns [$box yMin]] < ($die_y0 + $die_y1) / 2.0} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]])}]
  }
}
set center_x [expr {($die_x0 + $die_x1) / 2.0}]
set center_y [expr {($band_bottom + $band_top) / 2.0}]
puts [format "clock tree: band %.1f to %.1f um, centre (%.1f, %.1f)" $band_bottom $band_top $center_x $center_y]

# trunk
# From the port north along the west strip to the middle of the band, then east to the centre,
# with buffers spread evenly over the way at no more than trunk_step apart.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 120.0
set port [$block findBTerm $clock_port]
set box [$port getBBox]
set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
set rise [expr {$center_y - $port_y}]
set length [expr {$rise + abs($center_x - $port_x)}]
set first 3.0
set count [expr {int(ceil(($length - $first) / $trunk_step))}]
set spacing [expr {($length - $first) / $count}]
set trunk {}
set net [$port getNet]
for {set index 0} {$index <= $count} {incr index} {
  set along [expr {$first + $index * $spacing}]
  if {$along <= $rise} {
    set place [list $port_x [expr {$port_y + $along}]]
  } else {
    set place [list [expr {$port_x + ($along - $rise) * ($center_x > $port_x ? 1 : -1)}] $center_y]
  }
  set buffer [get_full_name [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -location $place \
    -buffer_name clock_trunk -net_name clock_trunk]]
  lappend trunk $buffer
  set net [output_net $buffer]
}
set center_net $net
puts "clock tree: trunk of [llength $trunk] buffers, [format %.0f $length] um"

# slice branches
# Every branch has the same number of stages from the centre to its slice clock pin, the last
# one just outside the pin edge.
set branch_buffer BUFx12f_ASAP7_75t_SL
set branch_step 120.0
set longest 0.0
dict for {name pin} $slice_pins {
  lassign [pin_place $pin] x y
  set longest [expr {max($longest, abs($x - $center_x) + abs($y - $center_y))}]
}
set stages [expr {int(ceil($longest / $branch_step))}]
set branch_heads {}
dict for {name pin} $slice_pins {
  lassign [pin_place $pin] pin_x pin_y
  set end_y [expr {$pin_y < $center_y ? $pin_y + 1.0 : $pin_y - 1.0}]
  set target [pin_name $pin]
  for {set index $stages} {$index >= 1} {incr index -1} {
    set share [expr {double($index - 1) / $stages}]
    set x [expr {$center_x + ($pin_x - $center_x) * $share}]
    set y [expr {$center_y + ($end_y - $center_y) * $share}]
    set buffer [get_full_name [insert_buffer -load_pins [get_pins $target] -buffer_cell $branch_buffer \
      -location [list $x $y] -buffer_name ${name}_clock -net_name ${name}_clock]]
    set target $buffer/A
  }
  dict set branch_heads $name $buffer
}

# the top's own tree, below one root buffer at the centre
set top_loads {}
foreach iterm [$center_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getName] ni [dict values $branch_heads]} {
    lappend top_loads [pin_name $iterm]
  }
}
set top_root [get_full_name [insert_buffer -load_pins [get_pins $top_loads] -buffer_cell $trunk_buffer \
  -location [list $center_x $center_y] -buffer_name clock_top_root -net_name clock_top]]
set top_net [output_net $top_root]
puts "clock tree: [llength $top_loads] sinks on the top's own tree"

# the hand-placed buffers are made legal and held where they are
detailed_placement
set hand_placed [concat $trunk $top_root]
dict for {name pin} $slice_pins {
  set net [$pin getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    lappend hand_placed [$driver getName]
    set net [[$driver findITerm A] getNet]
    if {[$net getName] eq [$center_net getName]} {
      break
    }
  }
}
# The trunk and branch wires are long, so they are routed at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [[$port getNet] getName]
foreach name $hand_placed {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] ne [$top_net getName]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# tree builder on the top's root net and on every net behind a clock gate
set tree_nets [list [$top_net getName]]
set front [list $top_net]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match ICG* [$master getName]]} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL" && [$gated getName] ni $tree_nets} {
        lappend tree_nets [$gated getName]
        lappend front $gated
      }
    }
  }
}
puts "clock tree: building on [llength $tree_nets] nets"
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Only the root nets get the tree's wider spacing. The slices cover most of the core, so the
# tree builder would otherwise give it to every level, and the band cannot route that.
set tree_options [list -buf_list $tree_buffers -sink_clustering_size 40 -sink_clustering_max_diameter 40 \
  -apply_ndr root_only {*}[tree_bound_options 30 50]]
clock_tree_synthesis -clk_nets [lrange $tree_nets 1 end] {*}$tree_options
clock_tree_synthesis -clk_nets [lindex $tree_nets 0] -root_buf BUFx24_ASAP7_75t_SL {*}$tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean register arrival of the top
proc top_registers {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend arrivals [arrival [get_full_name $pin]]
    }
  }
  return $arrivals
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock insertion inside a slice
# The slice's slow timing view gives its earliest and latest register against the slew at its
# clock pin, as tables on the pin's transition.
proc slice_insertion {kind slew} {
  set file [open $::env(SLICE_LIB_SLOW)]
  set text [read $file]
  close $file
  regexp {template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  set pattern "timing_type : ${kind}_clock_tree_path;"
  append pattern {\s*cell_rise\(template_2\) \{\s*values\("([^"]*)"\)}
  regexp $pattern $text -> values
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# arrivals of every part of both levels
proc measure {} {
  estimate_parasitics -placement
  set pins {}
  set early {}
  set late {}
  dict for {name pin} $::slice_pins {
    set time [arrival [pin_name $pin]]
    set slew [get_property [get_pins [pin_name $pin]] slew_max]
    dict set pins $name $time
    lappend early [expr {$time + [slice_insertion min $slew]}]
    lappend late [expr {$time + [slice_insertion max $slew]}]
  }
  set registers [top_registers]
  set priors {}
  foreach pin $::prior_pins {
    lappend priors [arrival [pin_name $pin]]
  }
  set first [tcl::mathfunc::min {*}$early {*}$registers {*}$priors]
  set last [tcl::mathfunc::max {*}$late {*}$registers {*}$priors]
  dict create pins $pins slice_early $early slice_late $late registers $registers priors $priors \
    window [expr {$last - $first}] latest $last
}

# top tree into the slices' window
# The top's registers are brought to within 20 ps of the middle of the slices' own spread.
# Where they come early, buffers go in ahead of the top's root at the centre, and where they
# come late, in every slice branch alike. The bound is loose because every stage in the
# branches adds to the insertion at the slice clock pins, which the plan holds to 300 ps.
set align_buffer BUFx4f_ASAP7_75t_SL
for {set round 0} {$round < 4} {incr round} {
  set figures [measure]
  set slice_middle [expr {([mean [dict get $figures slice_early]] + [mean [dict get $figures slice_late]]) / 2.0}]
  set offset [expr {$slice_middle - [mean [dict get $figures registers]]}]
  puts [format "clock tree: top registers %.1f ps from the middle of the slices' window" $offset]
  if {abs($offset) < 20.0} {
    break
  }
  if {$offset > 0} {
    set buffer [get_full_name [insert_buffer -load_pins [get_pins $top_root/A] -buffer_cell $align_buffer \
      -location [list $center_x $center_y] -buffer_name clock_top_delay -net_name clock_top_delay]]
    lappend hand_placed $buffer
  } else {
    dict for {name head} $branch_heads {
      set buffer [get_full_name [insert_buffer -load_pins [get_pins $head/A] -buffer_cell $align_buffer \
        -location [list $center_x $center_y] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]]
      lappend hand_placed $buffer
      dict set branch_heads $name $buffer
    }
  }
}

# slice pins matched by the size of each branch's last buffer
set end_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set pins [dict get [measure] pins]
set target [tcl::mathfunc::max {*}[dict values $pins]]
dict for {name pin} $slice_pins {
  set end [[[$pin getNet] getFirstOutput] getInst]
  $end setPlacementStatus PLACED
  set best [[$end getMaster] getName]
  set best_gap [expr {abs([dict get $pins $name] - $target)}]
  foreach size $end_sizes {
    replace_cell [$end getName] $size
    estimate_parasitics -placement
    set gap [expr {abs([arrival [pin_name $pin]] - $target)}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  replace_cell [$end getName] $best
}

# legal places, then the hand-placed part held as it stands
detailed_placement
check_placement
foreach name $hand_placed {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set net [[$inst findITerm Y] getNet]
  if {[$net getNonDefaultRule] eq "NULL" && [$net getName] ne [$top_net getName]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [$net getName]]
}

# report
set figures [measure]
file mkdir $work/reports
report_clock_latency > $work/reports/clock_latency.rpt
report_clock_skew > $work/reports/clock_skew.rpt
set pins [dict get $figures pins]
set registers [dict get $figures registers]
set summary [open $work/reports/clock_tree_summary.txt w]
dict for {name time} $pins {
  puts $summary [format "slice_pin_%s_ps %.1f" [string map {u_slice_ ""} $name] $time]
}
puts $summary [format "slice_pin_spread_ps %.1f" \
  [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]]
puts $summary [format "slice_registers_ps %.1f %.1f" \
  [tcl::mathfunc::min {*}[dict get $figures slice_early]] [tcl::mathfunc::max {*}[dict get $figures slice_late]]]
puts $summary [format "top_registers_ps %.1f %.1f %.1f" \
  [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
puts $summary [format "prior_macros_ps %.1f %.1f" \
  [tcl::mathfunc::min {*}[dict get $figures priors]] [tcl::mathfunc::max {*}[dict get $figures priors]]]
puts $summary [format "sink_window_ps %.1f" [dict get $figures window]]
puts $summary [format "sink_latest_ps %.1f" [dict get $figures latest]]
close $summary
puts [exec cat $work/reports/clock_tree_summary.txt]

save_stage 8_clock_tree
