source [file dirname [info script]]/common.tcl
load_stage 5_global_place

# free chain ports
# A level's own chains start at scan inputs that drive nothing and end at scan outputs that a tie
# cell drives, directly or through port buffers. The rest pass through to a partition's ports.
proc tied_input {net} {
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [[lindex $drivers 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return [list $net ""]
  }
  if {[string match BUF* $master]} {
    set input [$inst findITerm A]
    set found [tied_input [$input getNet]]
    if {$found ne ""} {
      return [list [lindex $found 0] $input]
    }
  }
  return ""
}

set block [ord::get_db_block]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name] && [llength [$net getITerms]] == 0} {
    lappend inputs $name
  }
  if {[string match {scan_out\[*\]} $name] && [tied_input $net] ne ""} {
    lappend outputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
if {[llength $inputs] != $scan_chains || [llength $outputs] != $scan_chains} {
  error "found free scan ports {$inputs} and {$outputs}, expected $scan_chains chains"
}

# order by location
# The flops are cut into one strip per chain by x, with lengths that differ by one at most.
# Each chain runs through its strip in bands 5.4 um high, from the far side towards the edge
# with the scan ports, in turn left to right and right to left, so that it ends near its output.
lassign $die_area die_x0 die_y0 die_x1 die_y1
set band 5.4
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "[$inst getName] is a falling-edge scan flop, which would need a lockup latch in a chain"
  }
  if {[string match SDFH* $master]} {
    lassign [$inst getLocation] x y
    set y [ord::dbu_to_microns $y]
    set distance [expr {$scan_edge eq "north" ? $die_y1 - $y : $y - $die_y0}]
    lappend flops [list $x [expr {int($distance / $band)}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stop [expr {($chain + 1) * $count / $scan_chains}]
  set strip {}
  foreach entry [lrange $flops $start [expr {$stop - 1}]] {
    lassign $entry x row inst
    lappend strip [list [expr {$row % 2 ? -$x : $x}] $row $inst]
  }
  set strip [lsort -integer -index 0 $strip]
  set strip [lsort -integer -decreasing -index 1 $strip]

  set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
  foreach entry $strip {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the last flop drives the scan output, through the port buffer if there is one
  set port [$block findBTerm [lindex $outputs $chain]]
  lassign [tied_input [$port getNet]] tied buffer_input
  if {$buffer_input eq ""} {
    $port disconnect
    $port connect $previous
  } else {
    $buffer_input disconnect
    $buffer_input connect $previous
  }
  set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] == 0 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [lindex $inputs $chain] to [lindex $outputs $chain], [expr {$stop - $start}] flops"
  set start $stop
}

save_stage 6_scan_stitch
