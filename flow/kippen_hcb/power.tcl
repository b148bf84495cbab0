source [file dirname [info script]]/../common.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails, M5 and M6 straps where cells stand, M7 to M9 over the whole die
# M7 runs across the slices and joins their M6 supply pins. The cut pitches on M6 to M7 and
# M8 to M9 keep the vias at the spacing that the rule deck wants.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -voltage_domains Core -macro -cells $slice_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# prior buffer
define_pdn_grid -name priors -voltage_domains Core -macro -cells $prior_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid priors -layers {M4 M5}

pdngen
save_stage 2_power
