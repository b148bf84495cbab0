source [file dirname [info script]]/../common.tcl
set views $::env(VIEWS)
file mkdir $views

# abstract, or one timing view a session
# As at the slice, each corner runs alone and without the driver on clk, which would otherwise
# go into every arc.
set corner $::env(VIEW_CORNER)
if {$corner eq "abstract"} {
  read_views ss
  read_db $work/14_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  set skip_port_drivers 1
  set ::clock_tree_built 1
  set name [dict get {ss slow ff fast tt typical} $corner]
  dict set macro_libs tt [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x64.lib \
    $::env(SLICE_LIB_TYPICAL)]
  read_views $corner
  read_db $work/14_final.odb
  source $platform/setRC.tcl
  read_spef $work/final/${design}_$name.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
}
