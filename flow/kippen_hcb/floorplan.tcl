source [file dirname [info script]]/../common.tcl

read_views ss
read_verilog $::env(NETLIST)
link_design $design

initialize_floorplan -die_area $die_area -core_area $die_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros go by the core, which the row and site grid leave 0.1 um short of the die at the
# north and east edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign $die_area die_x0 die_y0 die_x1 die_y1

proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# slices
# SW, SE, NW and NE are R0, MY, MX and R180, so all four take one abstract and every pin edge
# faces the band. The south slices stand off the west and east edges by a strip, the north ones
# are flush with them and leave the north arm between. place_macro snaps each slice to its pin
# tracks, so the eastern ones are asked for one track inside the core.
lassign [macro_size $slice_master] slice_width slice_height
set placed_slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set name [$inst getName]
  set place ""
  foreach {pattern where} $slice_places {
    if {[string match $pattern $name]} {
      set place $where
    }
  }
  if {$place eq ""} {
    error "no place for slice $name"
  }
  lassign $place row side orient
  if {$row eq "south"} {
    set y $core_y0
    set x [expr {$side eq "west" ? $core_x0 + $south_strip : $core_x1 - $south_strip - $slice_width - 0.048}]
  } else {
    set y [expr {$core_y1 - $slice_height}]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $slice_width - 0.048}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed_slices
}
if {$placed_slices != [dict size $slice_places]} {
  error "placed $placed_slices slices, expected [dict size $slice_places]"
}

# prior buffer
# Two columns of two in the north arm, pins facing the channel down its middle, flush with the
# band so that read data leaves straight into the centre.
lassign [macro_size $prior_master] prior_width prior_height
set arm_center [expr {($core_x0 + $core_x1) / 2.0}]
set column_x [list [expr {$arm_center - $prior_channel / 2 - $prior_width}] [expr {$arm_center + $prior_channel / 2}]]
set band_top [expr {$core_y1 - $slice_height}]
set priors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $prior_master} {
    lappend priors [$inst getName]
  }
}
set priors [lsort -dictionary $priors]
if {[llength $priors] != 4} {
  error "found [llength $priors] instances of $prior_master, expected 4"
}
set index 0
foreach name $priors {
  set column [expr {$index % 2}]
  set y [expr {$band_top + ($index / 2) * $prior_height}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $prior_orients $column]
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Each interface is spread evenly over its span, taking its layers in turn.
place_pin -pin_name $clock_port -layer M5 -location $clock_location -force_to_die_boundary
set placed [list $clock_port]
foreach {patterns edge layers span} $pin_plan {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name ni $placed} {
      lappend names $name
    }
  }
  set names [lsort -dictionary $names]
  lassign $span from to
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set location [dict get [list \
      west [list $die_x0 $along] east [list $die_x1 $along] \
      south [list $along $die_y0] north [list $along $die_y1]] $edge]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    lappend placed $name
    incr index
  }
}
if {[llength $placed] != [llength [get_ports *]]} {
  error "placed [llength $placed] of [llength [get_ports *]] ports; extend pin_plan"
}

save_stage 1_floorplan
