source [file dirname [info script]]/../common.tcl
load_stage 4_scan_swap
model_gate_lead

# registers into their regions
# Their output inverters join them, so that a region holds the whole way from each register to
# its pin: the cells on the port nets for the north strip, and the drivers of the macros' write
# pins for the prior channel.
set block [ord::get_db_block]
proc region_members {patterns} {
  set members {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set inst [$::block findInst [get_full_name $cell]]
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
  return $members
}

# the clock gates of the members, where a gate clocks only members
# A gate outside the region was placed by its enable's logic: on top-32 the two inferred gates of
# the write-back tuser and tlast registers stood 180 um south of their registers at the north
# edge, and the shared enable logic from m_wb_tready was pulled after them.
proc add_clock_gates {members} {
  set gates {}
  dict for {name inst} $members {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gates [[$driver getInst] getName] [$driver getInst]
    }
  }
  set added 0
  dict for {name gate} $gates {
    if {[dict exists $members $name]} {
      continue
    }
    set inside 1
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![dict exists $members [[$iterm getInst] getName]]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set members $name $gate
      incr added
    }
  }
  puts "clock gates joining a region: $added"
  return $members
}

set strip_members [add_clock_gates [region_members $north_strip_cells]]
foreach port [get_ports $north_strip_ports] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {![[$other getMaster] isBlock]} {
      dict set strip_members [$other getName] $other
    }
  }
}

set channel_members [region_members $prior_channel_cells]
set channel_members [add_clock_gates $channel_members]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $prior_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match $prior_channel_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set other [$driver getInst]
      if {[$driver isOutputSignal] && ![[$other getMaster] isBlock]} {
        dict set channel_members [$other getName] $other
      }
    }
  }
}

foreach {name members} [list north_strip $strip_members prior_channel $channel_members] {
  if {[dict size $members] == 0} {
    error "no cells for the region $name"
  }
  set group [$block findGroup $name]
  dict for {member inst} $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  puts "region $name: [dict size $members] cells"
}

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
global_placement -timing_driven -density $place_density

save_stage 5_global_place
