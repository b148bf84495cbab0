set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [dict get $macro_libs ss] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc verdict {pass item detail} {
  puts [format "%-5s %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
  if {!$pass} {
    incr ::failures
  }
}
proc microns {value} {
  ord::dbu_to_microns $value
}

# utilization: cells, taps and macros over the core, without fill and decap
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {[info exists utilization_target]} {
  verdict [expr {$utilization < $utilization_target}] utilization \
    [format "%.2f%% against a target below %.1f%%" $utilization $utilization_target]
} else {
  verdict 1 utilization [format "%.2f%%, no target at this level" $utilization]
}

# macro keep-outs: no row and no cell within the halo
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set margin [expr {[ord::microns_to_dbu $macro_halo] - 10}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set ibox [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$ibox xMax] > [$box xMin] - $margin && [$ibox xMin] < [$box xMax] + $margin
        && [$ibox yMax] > [$box yMin] - $margin && [$ibox yMin] < [$box yMax] + $margin} {
      incr intruders
    }
  }
}
verdict [expr {[llength $macros] > 0 && $intruders == 0}] keep-outs \
  "[llength $macros] macros, $intruders rows or cells within $macro_halo um"

# macro orientations
# Banks and prior macros go by column from west to east, slices by instance name.
set wrong {}
set column_masters {}
if {[info exists bank_master]} {
  dict set column_masters $bank_master $bank_orients
}
if {[info exists prior_master]} {
  dict set column_masters $prior_master $prior_orients
}
dict for {master orients} $column_masters {
  set group [lsearch -all -inline -not [lmap macro $macros {
    expr {[[$macro getMaster] getName] eq $master ? $macro : ""}}] {}]
  set columns [lsort -integer -unique [lmap macro $group {[$macro getBBox] xMin}]]
  if {[llength $columns] != [llength $orients]} {
    lappend wrong "$master stands in [llength $columns] columns"
    continue
  }
  foreach macro $group {
    set expected [lindex $orients [lsearch $columns [[$macro getBBox] xMin]]]
    if {[$macro getOrient] ne $expected} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
}
if {[info exists slice_places]} {
  foreach macro $macros {
    foreach {pattern place} $slice_places {
      if {[string match $pattern [$macro getName]] && [$macro getOrient] ne [lindex $place 2]} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
    }
  }
}
verdict [expr {[llength $wrong] == 0}] orientation \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros as planned"}]

# pin sides
set die [$block getDieArea]
proc edge_of {box die} {
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  return $edges
}
if {[info exists pin_plan]} {
  set sides {}
  foreach {patterns edge layers span} $pin_plan {
    foreach pattern $patterns {
      lappend sides $pattern $edge
    }
  }
  lappend sides $clock_port [expr {[lindex $clock_location 1] == 0 ? "south" : "west"}]
} else {
  set sides [list * $pin_edge]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $sides {
    if {$expected eq "" && [string match $pattern [$bterm getName]]} {
      set expected $edge
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || $expected ni [edge_of [$pin getBBox] $die]} {
    lappend misplaced [$bterm getName]
  }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides \
  [string trim "[llength $misplaced] signal ports off their side [lrange $misplaced 0 4]"]

# scan chains
# A chain is followed from a scan input through buffers and inverters to one SI pin at a time,
# and on from that flop's QN, until it reaches a scan output. Scan inputs that lead into a
# partition carry that partition's own chains.
proc next_links {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend found [list block $inst]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[next_links [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
set on_chain {}
set lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*\]} $name]} {
    continue
  }
  set links [next_links [$bterm getNet]]
  if {[llength $links] == 1 && [lindex $links 0 0] eq "block"} {
    continue
  }
  set length 0
  while {1} {
    set links [lsearch -all -inline -not -index 0 $links block]
    if {[llength $links] != 1} {
      lappend broken "$name after $length flops"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend broken "$name loops"
      break
    }
    dict set on_chain [$object getName] 1
    incr length
    set links [next_links [[$object findITerm QN] getNet]]
  }
  lappend lengths $length
}
set asynchronous {}
foreach pin [all_registers -async_pins] {
  dict set asynchronous [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set outside {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![dict exists $on_chain $name] && ![dict exists $asynchronous $name] && ![[$inst getMaster] isBlock]} {
    lappend outside $name
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set detail "[llength $lengths] chains of {$lengths} flops against $scan_chains,\
  [llength $outside] flops off the chains, [dict size $asynchronous] synchronizer flops left out"
if {[llength $outside]} {
  append detail " ([lrange $outside 0 2])"
}
if {[llength $broken]} {
  append detail ", broken: $broken"
}
verdict [expr {[llength $lengths] == $scan_chains && $spread <= 1 && [llength $outside] == 0
               && [llength $broken] == 0}] scan-chains $detail

# routing layers: the flow's top layer within the level's limit, and no signal shape above it
set tech [ord::get_db_tech]
set limit_layer ""
foreach name [list signoff/$level.toml signoff/$level.limits.toml] {
  set limit_file [open $name]
  regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limit_file] -> limit_layer
  close $limit_file
}
set limit [[$tech findLayer $limit_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
set def_file [open $::env(CHECK_DEF)]
set text [read $def_file]
close $def_file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
foreach layer [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $nets] {
  if {[string match M* $layer] && [[$tech findLayer $layer] getRoutingLevel] > $limit} {
    lappend above $layer
  }
}
set flow_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$flow_level <= $limit && [llength $above] == 0}] layers \
  "flow routes to $top_layer, limit $limit_layer, [llength $above] signal shapes above it"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $level floorplan check, $failures failures"
exit [expr {$failures ? 1 : 0}]
