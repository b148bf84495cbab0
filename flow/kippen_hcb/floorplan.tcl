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
  set y [expr {$band_top + ($index / 2) * ($prior_height + $prior_gap)}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $prior_orients $column]
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# prior channel
# The write data of the prior buffer is registered twice and then merged for the macros' 1,024
# write pins, which face the channel between the columns. Left to itself, the placer put those
# registers in the band, so that every prior bit crossed the arm's edge down and up again, and
# global route found 3,113 nets for 2,142 tracks there. The registers and the merge are held in
# the channel, and only read data, write-back data and control cross the edge.
set channel_region [odb::dbRegion_create $block prior_channel]
$channel_region setRegionType INCLUSIVE
odb::dbBox_create $channel_region \
  [ord::microns_to_dbu [expr {[lindex $column_x 0] + $prior_width + $macro_halo}]] [ord::microns_to_dbu $band_top] \
  [ord::microns_to_dbu [expr {[lindex $column_x 1] - $macro_halo}]] \
  [ord::microns_to_dbu [expr {$band_top + 2 * $prior_height + $prior_gap}]]
odb::dbGroup_create $channel_region prior_channel

# channel between the south slices
# It carries the scan ports and the wires of the south slices' inner pins. Cells placed in it
# can only leave it through its mouth at the band, so global placement puts none there. The
# blockage is soft because the tap cells of its rows stay.
set channel_x0 [expr {$core_x0 + $south_strip + $slice_width}]
set channel_x1 [expr {$core_x1 - $south_strip - $slice_width}]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_x0] [ord::microns_to_dbu $core_y0] \
  [ord::microns_to_dbu $channel_x1] [ord::microns_to_dbu [expr {$core_y0 + $slice_height}]]]
$blockage setSoft

# write-back outputs
# Their pins lie on the north edge above the prior macros, 170 um from the band, and their 340 ps
# budget does not cover that distance. The placer drew the registers into the band, where their
# data comes from the drain FIFO, so they are held in the strip above the macros, and the
# distance falls on the path from the FIFO, which has a whole cycle. The registers join the group
# in global placement, once the scan swap has made them anew.
set strip_region [odb::dbRegion_create $block north_strip]
$strip_region setRegionType INCLUSIVE
odb::dbBox_create $strip_region \
  [ord::microns_to_dbu [expr {[lindex $column_x 0] + $macro_halo}]] \
  [ord::microns_to_dbu [expr {$band_top + 2 * $prior_height + $prior_gap + $macro_halo}]] \
  [ord::microns_to_dbu [expr {[lindex $column_x 1] + $prior_width - $macro_halo}]] [ord::microns_to_dbu $core_y1]
odb::dbGroup_create $strip_region north_strip

# reset synchronizer
# rst_n enters at the south-west corner, and the synchronizer's output forces the handshake
# outputs at the west, north and east edges. The middle of the band is within reach of all of
# them, so its two flops are placed there and held, side by side in one row.
set sync_x [expr {($core_x0 + $core_x1) / 2.0}]
set sync_y [expr {($core_y0 + $core_y1) / 2.0}]
set sync_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] <= $sync_y && $sync_y < [ord::dbu_to_microns [$box yMax]]
      && [ord::dbu_to_microns [$box xMin]] <= $sync_x && $sync_x < [ord::dbu_to_microns [$box xMax]]} {
    set sync_row $row
  }
}
if {$sync_row eq ""} {
  error "no row at the middle of the band"
}
set site_width [ord::dbu_to_microns [[$sync_row getSite] getWidth]]
set x [expr {$site_width * round($sync_x / $site_width)}]
set y [ord::dbu_to_microns [[$sync_row getBBox] yMin]]
set sync_flops {}
foreach cell [get_cells u_reset_sync.*] {
  lappend sync_flops [get_full_name $cell]
}
set sync_flops [lsort $sync_flops]
if {[llength $sync_flops] != 2} {
  error "found [llength $sync_flops] cells in u_reset_sync, expected 2"
}
foreach name $sync_flops {
  place_inst -name $name -location [list $x $y] -orientation [$sync_row getOrient] -status FIRM
  set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]] + $site_width}]
}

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
