set design kippen_hcb

# outline
set die_area {0 0 468 444}
set band_height 80.0
set south_strip 34.0
set north_arm_width 80.0
set prior_channel 12.0

# layers
set bottom_layer M2
set top_layer M7

# partitions and prior buffer
set slice_master hcb_slice
set slice_places {
  *u_slice_sw {south west R0}
  *u_slice_se {south east MY}
  *u_slice_nw {north west MX}
  *u_slice_ne {north east R180}
}
set prior_master fakeram7_256x256
set prior_orients {MY R0}
set macro_halo 2.0
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $::env(SLICE_LEF)]
set macro_libs [dict create \
  ss [list $platform/lib/NLDM/fakeram7_256x256.lib $::env(SLICE_LIB_SLOW)] \
  ff [list $platform/lib/NLDM/fakeram7_256x256.lib $::env(SLICE_LIB_FAST)]]

# pins by interface: edge, layers, span along the edge in um
set clock_port clk
set pin_plan {
  {s_llr_*}          west  {M4 M6} {186 258}
  {m_dec_*}          east  {M4 M6} {186 258}
  {s_prior_*}        north {M5}    {195 273}
  {m_wb_*}           north {M7}    {195 273}
  {rst_n}            south {M5}    {12 14}
  {scan_*}           south {M5}    {229 239}
}
set clock_location {17 0}

# placement
set place_density 0.65

# north port registers, held in the strip above the prior macros with the cells at their pins
set north_strip_cells {u_egress.m_wb_* u_egress.u_wb_gate* u_prior_buffer.port_* u_prior_buffer.u_port_gate*}
set north_strip_ports {m_wb_* s_prior_*}

# scan
set scan_chains 4
set scan_edge south
