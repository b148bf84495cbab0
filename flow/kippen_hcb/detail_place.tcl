source [file dirname [info script]]/../common.tcl
load_stage 6_scan_stitch

set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
estimate_parasitics -placement
repair_design

# The top's paths cross the band and the arms, and only slew repair buffers them otherwise, so
# the top also repairs setup before legalizing.
repair_timing -setup
detailed_placement
improve_placement
check_placement

save_stage 7_detail_place
