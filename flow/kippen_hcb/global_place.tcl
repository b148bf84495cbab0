source [file dirname [info script]]/../common.tcl
load_stage 4_scan_swap

# north port registers into their region
# Their output inverters and the cells on the port nets join them, so that the region holds the
# whole way from each register to its pin.
set block [ord::get_db_block]
set strip_group [$block findGroup north_strip]
set members {}
foreach pattern $north_strip_cells {
  foreach cell [get_cells $pattern] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set members [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[string match INV* [[$other getMaster] getName]]} {
          dict set members [$other getName] $other
        }
      }
    }
  }
}
foreach port [get_ports $north_strip_ports] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {![[$other getMaster] isBlock]} {
      dict set members [$other getName] $other
    }
  }
}
dict for {name inst} $members {
  $strip_group addInst $inst
}
set fenced [dict size $members]
if {$fenced == 0} {
  error "no cells for the north strip region"
}
puts "north strip region: $fenced cells"

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
global_placement -timing_driven -density $place_density

save_stage 5_global_place
