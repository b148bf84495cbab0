set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set top kippen_hcb
set slice hcb_slice
set item_suffix $mode/$corner
set constraints constraints/$top
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}

# inputs
set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) \
  $constraints/$mode.sdc]
foreach input $inputs {
  if {![file exists $input]} {
    puts "FAIL  $item_suffix: no input at $input"
    exit 1
  }
}

# cells first, since the first Liberty file sets the units
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach memory {fakeram_256x64 fakeram7_256x256} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# both levels, linked flat, each slice with its own copy of the slice's parasitics
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $slice} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] != 4} {
  puts "FAIL  $item_suffix: found [llength $slices] slices in the top's netlist, expected 4"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(SLICE_SPEF)
}

# the top's constraints of the mode, on the built tree
# A layout from before the tree can be timed with ideal clocks, as the flow's own reports are.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $constraints/$mode.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
