source [file dirname [info script]]/common.tcl
load_stage 13_fill
set final $work/final
file mkdir $final

# the database goes out ahead of extraction, which drops the router's patches
save_stage 14_final
# fill, decap and tap cells have no logic and no Liberty cell
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $final/$design.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL* DECAP*} $final/${design}_power.v

# parasitics
# The kit has one set of extraction rules, so the slow, typical and fast files hold the same
# extraction under the names that each corner's timing reads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $final/${design}_$corner.spef
}

# hand-off constraints, mode by mode, with the tree's reference pins
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc $final/${design}_$mode.sdc
}
