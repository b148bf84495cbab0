set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

# the specification's limits
set slvt_limit 35.0
set aspect_limit 1.3
set channel_limit 12.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL  input          no layout at $::env(CHECK_DEF)"
  puts "FAILED: $level physical check, layout missing"
  exit 1
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc verdict {pass item detail} {
  puts [format "%-5s %-14s %s" [expr {$pass eq "n/a" ? "N/A" : ($pass ? "PASS" : "FAIL")}] $item $detail]
  if {$pass ne "n/a" && !$pass} {
    incr ::failures
  }
}
proc microns {value} {
  ord::dbu_to_microns $value
}

# threshold voltage mix
# Taps, fill and decap carry no logic and are left out of the count.
set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    verdict 0 vt-mix "unknown threshold flavor of [$master getName]"
    continue
  }
  dict incr counts $flavor
}
set logic [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set slvt [expr {$logic ? 100.0 * [dict get $counts SL] / $logic : 0.0}]
verdict [expr {$logic > 0 && $slvt <= $slvt_limit}] vt-mix \
  [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d), limit %.0f%%" $slvt $logic \
     [dict get $counts L] [dict get $counts R] $slvt_limit]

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
  verdict [expr {$utilization <= $utilization_target}] utilization \
    [format "%.2f%% of the core, limit %.1f%%" $utilization $utilization_target]
} else {
  verdict n/a utilization [format "%.2f%% of the core, the top is sized by its macros" $utilization]
}

# outline aspect
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= $aspect_limit}] aspect \
  [format "%.1f x %.1f um, %.3f:1, limit %.1f:1" $width $height $aspect $aspect_limit]

# channels between partitions
# Slices side by side leave a channel unless a macro stands in the gap (the north arm). Slices
# one above the other face the band, which is the top's own logic region and not a channel.
if {![info exists slice_master]} {
  verdict n/a channels "no partitions at this level"
} else {
  set slices {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $slice_master} {
      lappend slices $inst
    } elseif {[$master isBlock]} {
      lappend others $inst
    }
  }
  set channels {}
  set regions {}
  foreach first $slices {
    foreach second $slices {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] > [$b xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} {
        continue
      }
      set gap [microns [expr {[$b xMin] - [$a xMax]}]]
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      set held {}
      foreach macro $others {
        set box [$macro getBBox]
        if {[$box xMax] > [$a xMax] && [$box xMin] < [$b xMin] && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend held [$macro getName]
        }
      }
      set pair "[$first getName] to [$second getName]"
      if {[llength $held]} {
        lappend regions [format "%s %.1f um with %d macros" $pair $gap [llength $held]]
      } else {
        lappend channels [list $pair $gap]
      }
    }
  }
  set widest 0.0
  set detail {}
  foreach channel $channels {
    lassign $channel pair gap
    set widest [expr {max($widest, $gap)}]
    lappend detail [format "%s %.1f um" $pair $gap]
  }
  verdict [expr {[llength $slices] > 1 && [llength $channels] > 0 && $widest <= $channel_limit}] channels \
    "[llength $channels] plain, limit $channel_limit um: [join $detail {, }]; regions: [join $regions {, }]"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $level physical check, $failures failures"
exit [expr {$failures ? 1 : 0}]
