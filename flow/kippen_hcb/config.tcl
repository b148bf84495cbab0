set design kippen_hcb

# outline
set die_area {0 0 476 464}
set band_height 100.0
set south_strip 38.0
set north_arm_width 88.0
set prior_channel 20.0
# The lower macro's clock pin lies 0.19 um below its top edge, and its access wire broke the M4
# spacing to the upper macro's blockage when the two abutted.
set prior_gap 1.0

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
# the bank macros' view is read for the derate of the top's constraints, which also serve flat timing
set macro_libs [dict create \
  ss [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x64.lib $::env(SLICE_LIB_SLOW)] \
  ff [list $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram_256x64.lib $::env(SLICE_LIB_FAST)]]

# pins by interface: edge, layers, span along the edge in um
set clock_port clk
set pin_plan {
  {s_llr_*}          west  {M4 M6} {190 274}
  {m_dec_*}          east  {M4 M6} {190 274}
  {s_prior_*}        north {M5}    {199 277}
  {m_wb_*}           north {M7}    {199 277}
  {rst_n}            south {M5}    {12 14}
  {scan_*}           south {M5}    {233 243}
}
set clock_location {17 0}

# placement
set place_density 0.65

# north port registers, held in the strip above the prior macros with the cells at their pins
set north_strip_cells {u_egress.m_wb_* u_egress.u_wb_gate* u_prior_buffer.port_* u_prior_buffer.u_port_gate*}
set north_strip_ports {m_wb_* s_prior_*}

# prior write registers, held in the channel between the prior macros with the cells that drive
# the macros' write pins
set prior_channel_cells {u_prior_buffer.input_data* u_prior_buffer.even_data* u_prior_buffer.u_input_gate*
  u_prior_buffer.u_even_gate*}
set prior_channel_pins {wd_in*}

# scan
set scan_chains 4
set scan_edge south

# clock gates ahead of their branches
# Behind the tree a clock gate's clock pin comes about 80 ps before its registers, which is the
# depth of the branch that it drives. Placement times ideal clocks, so its timing-driven steps
# see the gates that much earlier, and the registers where they are.
set gate_lead 80.0
proc model_gate_lead {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  set_clock_latency 0.0 [all_registers -edge_triggered -clock_pins]
  set_clock_latency -$::gate_lead [get_pins -of_objects $gates -filter "name == CLK"]
  puts "clock gates ahead of their branches: [llength $gates] gates at -$::gate_lead ps"
}
