source [file dirname [info script]]/../common.tcl

read_views ss
read_verilog $::env(NETLIST)
link_design $design
plain_names

initialize_floorplan -die_area $die_area -core_area $die_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# bank columns
# Columns 1 and 2 face channel A and columns 3 and 4 face channel B. The even banks, which hold
# word 0 of each pair and share its write and read paths, face channel A, and the odd banks
# channel B. Banks 2q and 2q+1 of pair q stand at the same height.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set columns [llength $bank_orients]
if {[llength $banks] != $columns * $banks_per_column} {
  error "found [llength $banks] instances of $bank_master, expected [expr {$columns * $banks_per_column}]"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set center [expr {($core_x0 + $core_x1) / 2.0}]

# columns 1 and 4 stand flush with the outline, and 2 and 3 back to back at the center
# Banks of a column stand bank_gap apart, ten M4 tracks, because the lowest output pin of a bank
# lies one track above its edge and a wire into it would break the spacing to the bank below.
set column_x [list $core_x0 \
  [expr {$center - $bank_width}] \
  $center \
  [expr {$core_x1 - $bank_width}]]

set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set half [expr {$index % 2}]
  set level_from_top [expr {$pair % $banks_per_column}]
  set column [expr {2 * $half + $pair / $banks_per_column}]
  set y [expr {$core_y0 + ($banks_per_column - 1 - $level_from_top) * ($bank_height + $bank_gap)}]
  place_macro -macro_name $bank -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $bank_orients $column]
  [$block findInst $bank] setPlacementStatus FIRM
  incr index
}

# no rows under the macros or their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Every pin is on the edge that faces the band. Groups run leftwards from the east end in the
# order of pin_groups, and the clock pin stands alone at the middle.
# M5 tracks
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {$pin_pitch_tracks * $track_pitch}]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set pin_y [dict get [list north $die_y1 south $die_y0] $pin_edge]
set x [expr {$die_x1 - 2.0}]
set clock_x [expr {$track_offset + round(($center - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $clock_x $pin_y] -force_to_die_boundary
set placed [list $clock_port]
foreach pattern $pin_groups {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name ni $placed} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    if {abs($x - $clock_x) < 2.0} {
      set x [expr {$clock_x - 2.0}]
    }
    set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track_x $pin_y] -force_to_die_boundary
    lappend placed $name
    set x [expr {$x - $pitch}]
  }
  set x [expr {$x - 2 * $pitch}]
}
if {[llength $placed] != [llength [get_ports *]]} {
  error "placed [llength $placed] of [llength [get_ports *]] ports; extend pin_groups"
}

save_stage 1_floorplan
