set design hcb_slice

# outline
set die_area {0 0 194 182}
set utilization_target 63.0

# layers
set bottom_layer M2
set top_layer M6
set supply_pin_layer M6

# bank columns, left to right
set macro_lefs [list $platform/lef/fakeram_256x64.lef]
set macro_libs [dict create \
  ss [list $platform/lib/NLDM/fakeram_256x64.lib] \
  ff [list $platform/lib/NLDM/fakeram_256x64.lib] \
  tt [list $platform/lib/NLDM/fakeram_256x64.lib]]
set bank_master fakeram_256x64
set bank_orients {MY R0 MY R0}
set banks_per_column 4
set macro_halo 2.0

# pins
set pin_edge north
set pin_layer M5
set pin_pitch_tracks 4
set pin_groups {write_* marker_valid credit_return* commit_valid read_* release_valid prior_data* release_* drain_* rst_n scan_*}
set clock_port clk
set pin_access_depth 0.5

# scan
set scan_chains 4
set scan_edge north
set place_density 0.65
