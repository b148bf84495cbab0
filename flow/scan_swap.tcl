source [file dirname [info script]]/common.tcl
load_stage 3_taps

# scan flops
# Every edge-triggered flop becomes its scan twin with SE on scan_en and SI open until stitching.
# Flops with an asynchronous pin belong to the reset synchronizer and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set asynchronous {}
foreach pin [all_registers -async_pins] {
  dict set asynchronous [get_full_name [$pin instance]] 1
}
set swapped 0
set kept 0
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $asynchronous $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    error "no scan twin for $name ([$master getName])"
  }
  set twin [odb::dbInst_create $block [$db findMaster SDF$edge$drive$suffix] "$name.scan"]
  foreach term {CLK D QN} {
    [$twin findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept registers kept (macros and synchronizer)"

# clock gates that synthesis inferred
# Their test enable comes tied low, which would stop their flops in shift, so it joins scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net eq $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0
      && [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  incr gates
}
puts "scan swap: $gates clock gates joined to scan_en"
global_connect

save_stage 4_scan_swap
