source [file dirname [info script]]/common.tcl
load_stage 4_scan_swap

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
global_placement -timing_driven -density $place_density

save_stage 5_global_place
