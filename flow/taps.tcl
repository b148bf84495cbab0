source [file dirname [info script]]/common.tcl
load_stage 2_power

# Taps 25 um apart, staggered from row to row, leave every cell within 25 um of one in its own
# row, against the 30 um rule.
# The halo keeps rows off the macros' edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

save_stage 3_taps
