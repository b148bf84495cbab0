# the supply rail on the core's top edge, joined to the straps on the routed layout
#
# pdngen puts no via on that rail, since its vias would reach 23 nm past the core, though not past
# the die. In the north arm the VSS rail there was fed through one via stack at its west end and
# dropped 10.6% at its east end (the sign-off command's IR check on top-28). A rebuild with the
# stacks added in the grid stage, their M5 straps lengthened to the edge, broke the corner spacing
# to the M5 access wires of the ports on that edge (46 router markers), and its new placement ended
# 12 ps short of setup at SS (top-29). Here, on the routed layout, each M3 pad of a strap's via
# stack on the same net's rail one pitch below is lengthened up to the edge rail and joined to it by
# the same M2-M3 via as below. A stack is left out where another net's supply shape on M2 or M3 lies
# within the clearance. Signal wires within it are in the way: the procedure returns their nets, and
# the caller routes them again around the new shapes.
proc join_edge_rail {net_name clearance} {
  set block [ord::get_db_block]
  set edge_y [[$block getCoreArea] yMax]
  set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set below [expr {$edge_y - $rail_pitch}]
  set m2 [[ord::get_db_tech] findLayer M2]
  set m3 [[ord::get_db_tech] findLayer M3]
  set net [$block findNet $net_name]

  # rails on the edge, and each M2-M3 via and M3 pad on the rail below, by strap
  set rails {}
  set pads {}
  set joined {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M2"} {
          continue
        }
        if {$y == $edge_y} {
          lappend joined [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$y == $below} {
          dict set pads [expr {([$box xMin] + [$box xMax]) / 2}] via [list $swire $box $via]
        }
      } elseif {[$box getTechLayer] eq $m2 && [$box yMin] < $edge_y && [$box yMax] > $edge_y} {
        lappend rails [list [$box xMin] [$box xMax]]
      } elseif {[$box getTechLayer] eq $m3 && $y == $below} {
        dict set pads [expr {([$box xMin] + [$box xMax]) / 2}] pad $box
      }
    }
  }

  # other shapes on M2 and M3 near the edge: signal wires and vias, and the other supply
  set near_y [expr {$below - $rail_pitch}]
  set others {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach other [$block getNets] {
    if {$other eq $net} {
      continue
    }
    if {[$other getSigType] in {POWER GROUND}} {
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          if {[$box yMax] <= $near_y} {
            continue
          }
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} {
              set via [$box getTechVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          lappend others [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
        }
      }
      continue
    }
    set wire [$other getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape yMax] <= $near_y} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend others [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $other]
    }
  }

  set added 0
  set skipped 0
  set reroute {}
  dict for {x parts} $pads {
    if {![dict exists $parts via] || ![dict exists $parts pad]} {
      continue
    }
    set on_rail 0
    foreach rail $rails {
      if {$x > [lindex $rail 0] && $x < [lindex $rail 1]} {
        set on_rail 1
      }
    }
    set done 0
    foreach jx $joined {
      if {abs($jx - $x) < $rail_pitch} {
        set done 1
      }
    }
    if {!$on_rail || $done} {
      continue
    }
    lassign [dict get $parts via] swire via_box via
    set pad [dict get $parts pad]
    lassign [$via_box getViaXY] vx vy
    set top [expr {[$via_box yMax] + $rail_pitch}]
    set new_box [list [$pad xMin] [$pad yMin] [$pad xMax] [expr {max($top, [$pad yMax] + $rail_pitch)}]]
    # on M3 the lengthened pad and the new via, on M2 the new via alone
    set via_y0 [expr {[$via_box yMin] + $rail_pitch}]
    set regions [list \
      M3 [list [expr {min([lindex $new_box 0], [$via_box xMin])}] [lindex $new_box 1] \
           [expr {max([lindex $new_box 2], [$via_box xMax])}] $top] \
      M2 [list [$via_box xMin] $via_y0 [$via_box xMax] $top]]
    set blocked 0
    set in_the_way {}
    foreach box $others {
      lassign $box layers bx0 by0 bx1 by1 other
      foreach {layer region} $regions {
        lassign $region x0 y0 x1 y1
        if {$layer in $layers && $bx0 < $x1 + $clearance && $bx1 > $x0 - $clearance &&
            $by0 < $y1 + $clearance && $by1 > $y0 - $clearance} {
          if {$other eq ""} {
            set blocked 1
          } elseif {$other ni $in_the_way} {
            lappend in_the_way $other
          }
        }
      }
    }
    if {$blocked} {
      incr skipped
      continue
    }
    foreach other $in_the_way {
      if {$other ni $reroute} {
        lappend reroute $other
      }
    }
    odb::dbSBox_create $swire $m3 {*}$new_box [$pad getWireShapeType]
    odb::dbSBox_create $swire $via $vx [expr {$vy + $rail_pitch}] [$via_box getWireShapeType]
    incr added
  }
  puts "edge rail of $net_name: $added via stacks joined, $skipped left out for another supply's\
    shape within the clearance, [llength $reroute] signal nets in the way"
  return $reroute
}
