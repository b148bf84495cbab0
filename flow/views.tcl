source [file dirname [info script]]/common.tcl
set views $::env(VIEWS)
file mkdir $views

# abstract, or one timing view a session
# A session with several corners loaded gives every view the slow clock-to-output, and the
# driver on clk would go into every arc, so each corner runs alone with skip_port_drivers set.
set corner $::env(VIEW_CORNER)
if {$corner eq "abstract"} {
  read_views ss
  read_db $work/14_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.full

  # pin access
  # The blockage of each layer covers the whole outline, pins and all, so the top finds no
  # access point on any slice pin. Blockages are clipped to the outline, and the pin layer's
  # stops short of the pin edge by pin_access_depth.
  lassign $die_area die_x0 die_y0 die_x1 die_y1
  set source [open $views/$design.lef.full]
  set lines [split [read $source] "\n"]
  close $source
  set target [open $views/$design.lef w]
  set layer ""
  set in_blockage 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_blockage 1
    }
    regexp {^\s+LAYER (\S+)} $line -> layer
    if {$in_blockage && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set y0 [expr {max($y0, $die_y0)}]
      set y1 [expr {min($y1, $die_y1)}]
      if {$layer eq $pin_layer && $pin_edge eq "north"} {
        set y1 [expr {$die_y1 - $pin_access_depth}]
      } elseif {$layer eq $pin_layer} {
        set y0 [expr {$die_y0 + $pin_access_depth}]
      }
      set line "$indent[expr {max($x0, $die_x0)}] $y0 [expr {min($x1, $die_x1)}] $y1 ;"
    }
    puts $target $line
  }
  close $target
  file delete $views/$design.lef.full
} else {
  set skip_port_drivers 1
  set ::clock_tree_built 1
  set name [dict get {ss slow ff fast tt typical} $corner]
  read_views $corner
  read_db $work/14_final.odb
  source $platform/setRC.tcl
  read_spef $work/final/${design}_$name.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
}
