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

# The top's port budgets count from the mean clock arrival at the top's own registers (Kippen-HCB
# specification, section Partition budgets), which is the reference that the top's own timing uses,
# where the slices are timing views. Linked flat, the mean would also take in every register inside
# the slices. So when the constraints set the port reference, it is moved to the top register
# nearest the top's own mean: the register whose largest distance from that mean at any corner is
# smallest, as the constraints' own choice ranks them.
proc top_port_reference {name1 name2 op} {
  global slices top_reference
  if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
    return
  }
  set clock [lindex $::outside [expr {[lsearch -exact $::outside -clock] + 1}]]
  set found [::clock_arrival::sinks $clock]
  set own {}
  dict for {corner pins} $found {
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set inside 0
      foreach instance $slices {
        if {[string first $instance/ $name] == 0} {
          set inside 1
        }
      }
      if {!$inside} {
        dict set own $corner $pin $time
      }
    }
  }
  if {![dict size $own]} {
    error "no register of the top itself has a clock arrival, so the top's port reference cannot be taken"
  }
  set gaps {}
  dict for {corner pins} $own {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin gap} $gaps {list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin}]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  set top_reference [lindex $best 1]
  set ::outside [list -clock $clock -reference_pin [lindex $best 2]]
}
trace add variable ::outside write top_port_reference
read_sdc $constraints/$mode.sdc
trace remove variable ::outside write top_port_reference
if {[info exists top_reference]} {
  puts "NOTE  $item_suffix top port reference at $top_reference, the top register nearest the top's own mean clock arrival"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
