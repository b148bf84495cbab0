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
set bank_gap 0.48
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

# timing modes, the first is the main one
set modes {func shift}

# clock tree
# SLVT buffers keep the insertion delay under 250 ps, and the bank clock pins join the
# register tree after it is built, each through a buffer of its own.
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_root BUFx24_ASAP7_75t_SL
set tree_max_skew 30
set tree_max_slew 50
set tree_cluster_size 40
set tree_cluster_diameter 40
set tree_macro_masters [list $bank_master]
set tree_macro_buffer BUFx6f_ASAP7_75t_SL

# timing repair
set port_buffer BUFx2_ASAP7_75t_L
set hold_margin 5
set eco_hold_margin 5
set setup_margin 0

# global route
set route_adjustment 0.25
