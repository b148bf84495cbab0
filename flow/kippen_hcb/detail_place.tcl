source [file dirname [info script]]/../common.tcl
load_stage 6_scan_stitch
model_gate_lead

# regions released
# Cells that repair and the tree add join no group, and a region keeps them out of its rows, so
# the tree's leaf buffers for the north strip and the prior channel stood up to 170 um from
# their registers. Global placement has put the members in their regions, so the regions are
# removed before any cell is added.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}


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
