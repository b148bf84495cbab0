source [file dirname [info script]]/common.tcl
set views $::env(VIEWS)
file mkdir $views

# abstract, or one timing view a session
# A session with several corners loaded gives every view the slow clock-to-output, and the
# driver on clk would go into every arc, so each corner runs alone with skip_port_drivers set.
set corner $::env(VIEW_CORNER)
if {$corner eq "abstract"} {
  read_views ss
  read_db $work/7_detail_place.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  set skip_port_drivers 1
  load_stage 7_detail_place $corner
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
  estimate_parasitics -placement
  set name [dict get {ss slow ff fast tt typical} $corner]
  write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
}
