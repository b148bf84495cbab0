source [file dirname [info script]]/../common.tcl
load_stage 12_eco

# The top's gaps are filled with decap cells wherever no signal wire on M1 passes, and with fillers
# elsewhere. Decap cells draw M1 inside, so one placed over a routed M1 shape, or within M1
# spacing of it, would break the rules; fillers draw only the rails. Fillers alone gave about
# 1.37 million fill instances on top-27, nine times the top's other instances, and the routed
# database that the sign-off command exports from the DEF was 494 MB, against 250 MB with this
# fill on top-28. Each gap is filled from left to right with the widest decap that fits and meets
# no M1 shape, and with a two-site or one-site filler where none does.
set block [ord::get_db_block]
set db [ord::get_db]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]

# the band of a row in which a decap draws M1, and the spacing kept from it, in database units
set band_low [expr {round(0.027 * $dbu)}]
set band_high [expr {$row_height - $band_low}]
set spacing [expr {round(0.036 * $dbu)}]

proc fill_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "fill: no master $name"
  }
  return $master
}
set decaps {}
foreach size {10 6 4 2 1} {
  foreach vt {L SL} {
    set master [fill_master DECAPx${size}_ASAP7_75t_$vt]
    dict set decaps $vt $size $master
  }
}
set decap_sites {}
foreach size {10 6 4 2 1} {
  set width [[dict get $decaps L $size] getWidth]
  if {$width % $site_width} {
    error "fill: DECAPx$size is not a whole number of sites"
  }
  lappend decap_sites $size [expr {$width / $site_width}]
}
foreach vt {L SL} {
  dict set fillers $vt 2 [fill_master FILLER_ASAP7_75t_$vt]
  dict set fillers $vt 1 [fill_master FILLERxp5_ASAP7_75t_$vt]
}

# M1 shapes of signal nets, and vias that land on M1, as x spans by the row whose decap band they reach
set first_row_y [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set blocked [dict create]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set m1_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M1"} {
      continue
    }
    incr m1_shapes
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set first [expr {($y0 - $first_row_y) / $row_height - 1}]
    set last [expr {($y1 - $first_row_y) / $row_height + 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set row_y [expr {$first_row_y + $index * $row_height}]
      if {$y0 < $row_y + $band_high && $y1 > $row_y + $band_low} {
        dict lappend blocked $row_y [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
      }
    }
  }
}

# placed instances by row: x spans and threshold voltage
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  set vt [expr {[string match *_SL $name] ? "SL" : "L"}]
  set first [expr {int(floor(double([$box yMin] - $first_row_y) / $row_height))}]
  set last [expr {int(ceil(double([$box yMax] - $first_row_y) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken [expr {$first_row_y + $index * $row_height}] [list [$box xMin] [$box xMax] $vt]
  }
}

proc fill_free {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

set count [dict create]
set serial 0
proc fill_place {master x y orient} {
  global block serial count
  set inst [odb::dbInst_create $block $master FILL_$serial]
  incr serial
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr count [$master getName]
}

foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set orient [$row getOrient]
  set cells [lsort -integer -index 0 [lmap span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
    if {[lindex $span 1] <= $row_x0 || [lindex $span 0] >= $row_x1} continue
    set span
  }]]
  lappend cells [list $row_x1 $row_x1 L]
  set spans [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
  set x $row_x0
  set left_vt L
  foreach cell $cells {
    lassign $cell cell_x0 cell_x1 cell_vt
    set gap_end [expr {min($cell_x0, $row_x1)}]
    set vt [expr {$left_vt eq "SL" && $cell_vt eq "SL" ? "SL" : "L"}]
    # the M1 spans that reach into this gap
    set near [lmap span $spans {
      if {[lindex $span 1] <= $x || [lindex $span 0] >= $gap_end} continue
      set span
    }]
    while {$x < $gap_end} {
      set room [expr {($gap_end - $x) / $site_width}]
      set placed 0
      foreach {size sites} $decap_sites {
        if {$sites > $room} {
          continue
        }
        set end [expr {$x + $sites * $site_width}]
        if {[fill_free $near $x $end]} {
          fill_place [dict get $decaps $vt $size] $x $y $orient
          set x $end
          set placed 1
          break
        }
      }
      if {!$placed} {
        set sites [expr {$room >= 2 ? 2 : 1}]
        fill_place [dict get $fillers $vt $sites] $x $y $orient
        incr x [expr {$sites * $site_width}]
      }
    }
    set x [expr {max($x, $cell_x1)}]
    set left_vt $cell_vt
  }
}

puts "fill: $m1_shapes M1 signal shapes; [dict size $count] masters placed"
dict for {name number} $count {
  puts [format "fill: %-26s %d" $name $number]
}
global_connect
check_placement

save_stage 13_fill
