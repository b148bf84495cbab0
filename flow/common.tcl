set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set work $::env(WORK)
source [file dirname [info script]]/$level/config.tcl
set_thread_count $::env(THREADS)

# the first Liberty file read sets the units, so the cells go ahead of the macros
proc read_views {corner} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  set tag [dict get {ss SS ff FF tt TT} $corner]
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib [dict get $::macro_libs $corner] {
    read_liberty $lib
  }
}

# M5 is the clock tree's layer, and the platform's clock wire estimate is over twice its resistance
proc load_stage {name {corner ss}} {
  read_views $corner
  read_db $::work/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}
}

proc save_stage {name} {
  write_db $::work/$name.odb
  write_def $::work/$name.def
}
