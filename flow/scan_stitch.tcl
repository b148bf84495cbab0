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
# Flops are taken in bands 5.4 um high, left to right and right to left in turn, and the
# sequence is cut into chains whose lengths differ by one at most.
set band 5.4
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stop [expr {($chain + 1) * $count / $scan_chains}]
  set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
  foreach entry [lrange $flops $start [expr {$stop - 1}]] {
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
