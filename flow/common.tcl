set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set work $::env(WORK)
source [file dirname [info script]]/$level/config.tcl
set_thread_count $::env(THREADS)

proc read_cells {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# the first Liberty file read sets the units, so the cells go ahead of the macros
proc corner_libraries {corner} {
  global platform
  set tag [dict get {ss SS ff FF tt TT} $corner]
  set libraries {}
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]
    }
  }
  concat $libraries [dict get $::macro_libs $corner]
}

proc read_views {corner} {
  read_cells
  foreach lib [corner_libraries $corner] {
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

# plain instance names
# Synthesis names registers after their RTL signal with a suffix such as $_DFF_P_, and its own
# clock gates clockgate$_N. Extraction writes the dollar escaped, and the sign-off timer then
# finds no such instance in the SPEF and leaves every net at these registers without
# parasitics, so the suffix is dropped and any other dollar becomes an underscore.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "\$" $name] < 0} {
      continue
    }
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} plain
    set plain [string map {$_ _ $ _} $plain]
    if {[$block findInst $plain] ne "NULL"} {
      error "cannot rename $name: $plain exists"
    }
    $inst rename $plain
    incr renamed
  }
  puts "plain names: $renamed instances renamed"
}

proc save_stage {name} {
  write_db $::work/$name.odb
  write_def $::work/$name.def
}

# slow and fast corners in both modes, for the steps behind the clock tree
# The constraints are read after the parasitics, so that the reference pin of the port delays
# sits at the mean register arrival of this layout.
proc load_scenes {name parasitics} {
  set ::clock_tree_built 1
  read_cells
  set read {}
  foreach corner {ss ff} {
    foreach lib [corner_libraries $corner] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
  read_db $::work/$name.odb
  foreach mode $::modes {
    set_mode $mode
    foreach corner {ss ff} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}
  set_routing_layers -signal $::bottom_layer-$::top_layer -clock M4-$::top_layer
  switch $parasitics {
    placement -
    global_routing {
      estimate_parasitics -$parasitics
    }
    extracted {
      extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    }
  }
  foreach mode $::modes {
    read_sdc -mode $mode [file dirname $::env(SDC)]/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::modes 0]
}

# worst slack by scene, in ps
proc report_scenes {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%-10s setup %8.1f tns %10.1f hold %8.1f tns %10.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $out
  puts [exec cat $file]
}
