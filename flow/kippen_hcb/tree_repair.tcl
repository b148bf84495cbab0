source [file dirname [info script]]/../common.tcl
set modes {func shift}
load_scenes 8_clock_tree placement
set block [ord::get_db_block]

# chains again, by clock leaf
# The chains were stitched by location before the tree was built. A hop between two leaves of
# the tree takes the derated difference of their branches, and at the top about 6,300 such hops
# missed hold by a few ps each. Each chain keeps its flops and ports, and now runs through its
# flops one leaf net after another, in the same snake order by location, leaves by their
# centre and flops within a leaf by their own place.

# Each load on a net that a chain passes through, as {pin kind port}: the pin on the net itself,
# and where buffers lead it, a scan input (si) with its flop, a scan output (port) with its
# port, or anything else.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach load [scan_loads [[$inst findITerm Y] getNet]] {
        lappend loads [list $iterm {*}[lrange $load 1 end]]
      }
    } elseif {$pin eq "SI"} {
      lappend loads [list $iterm si $inst]
    } else {
      lappend loads [list $iterm other ""]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list $bterm port $bterm]
    } else {
      lappend loads [list $bterm other ""]
    }
  }
  return $loads
}

# The pin to move onto a chain's new last flop: the scan output itself, or the input of the
# buffers in front of it as far back as they drive nothing else. A buffer that also drives
# functional loads stays on its net.
proc output_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
}

proc snake_key {x y band} {
  lassign $::die_area die_x0 die_y0 die_x1 die_y1
  set distance [expr {$::scan_edge eq "north" ? $die_y1 - $y : $y - $die_y0}]
  set row [expr {int($distance / $band)}]
  list [expr {-$row}] [expr {$row % 2 ? -$x : $x}]
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_inputs [list [$bterm getName] $bterm]
  }
}
set restitched 0
foreach entry [lsort -dictionary -index 0 $scan_inputs] {
  lassign $entry name bterm

  # follow the chain from its input
  set flops {}
  set net [$bterm getNet]
  set output ""
  while {1} {
    set next ""
    foreach load [scan_loads $net] {
      lassign $load pin kind target
      if {$kind eq "si"} {
        set next $target
      } elseif {$kind eq "port" && [llength $flops] > 0} {
        set output [output_pin $target]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    continue
  }
  if {$output eq ""} {
    error "chain from $name ends after [llength $flops] flops without reaching a port"
  }

  # leaves by their centre, flops by their place
  set leaves [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $flop]
  }
  set ordered {}
  dict for {leaf members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set inner {}
    foreach member $members {
      lassign $member fx fy flop
      lappend inner [list {*}[snake_key $fx $fy 5.4] $flop]
    }
    set inner [lsort -real -index 1 $inner]
    set inner [lsort -integer -index 0 $inner]
    lappend ordered [list {*}[snake_key $x $y 40.0] [lmap item $inner {lindex $item 2}]]
  }
  set ordered [lsort -real -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # stitch in the new order, the last flop taking over the path to the scan output
  set previous [$bterm getNet]
  foreach group $ordered {
    foreach flop [lindex $group 2] {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  $output disconnect
  $output connect $previous
  puts "scan chain from $name: [llength $flops] flops on [dict size $leaves] leaf nets"
  incr restitched
}
if {$restitched != $scan_chains} {
  error "restitched $restitched chains, expected $scan_chains"
}

# buffers of old hops that now drive nothing
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
      incr dropped
    }
  }
}
puts "scan chains: $dropped buffers of old hops removed"

# port buffers
# An input that drives logic gets a buffer of its own at its pin, because every switching port
# needs a buffer or a pad ahead of logic. Inputs that reach only registers and buffers stay.
set port_buffer BUFx2_ASAP7_75t_L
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
  }
}

# An output that logic other than a buffer or an inverter drives gets a buffer of its own at its
# pin, since every switching port needs a buffer or a pad ahead of logic. In top-25 three ready
# and valid flags were driven straight from gates. The buffers are held against the repairs.
# Outputs that a register, a buffer or an inverter drives stay.
set output_buffer BUFx6f_ASAP7_75t_SL
set output_master [[ord::get_db] findMaster $output_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]] && ![$master isSequential]} {
        set logic 1
      }
    }
  }
  if {!$logic} {
    continue
  }
  # the port's net keeps the port's name, as a netlist needs, and the driver's net takes another
  set port_name [$bterm getName]
  set name [string map {[ _ ] _} $port_name]
  $net rename "port_drive_$name"
  set port_net [odb::dbNet_create $block $port_name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $output_master "port_buffer_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "port_buffer_$name"]
  puts "output buffer at $name"
}
global_connect

# limits, then setup and hold in every scene
# Port budgets count from the mean register arrival with derates on both clock paths, so each
# input needs 50 to 95 ps of hold delay at the port registers. The library's delay cells give
# that in one or two cells where buffers took five, so they are allowed for hold repair.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
repair_timing -hold -hold_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $work/reports
report_scenes $work/reports/tree_repair_slack.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $work/reports/tree_repair_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $work/reports/tree_repair_hold.rpt

save_stage 9_tree_repair
