set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib [dict get $macro_libs ss] {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)
read_sdc constraints/$level/func.sdc

# netlist without taps and fill
set physical {}
foreach vt {L SL} {
  foreach name {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical ${name}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# placement parasitics, with the flow's clock wire setting
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
