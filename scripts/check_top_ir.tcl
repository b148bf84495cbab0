set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORTS)
file mkdir $reports

# the specification's share of the static drop for the top, and the supply at TT
set drop_limit 2.0
set supply 0.7
set prior_mw 9.0

proc verdict {pass item detail} {
  puts [format "%-5s %-14s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
  if {!$pass} {
    incr ::failures
  }
}
set failures 0

foreach name {CHECK_DEF SLICE_LEF SLICE_LIB_TYPICAL} {
  if {![file exists $::env($name)]} {
    puts "FAIL  input          no file at $::env($name)"
    puts "FAILED: top IR check, input missing"
    exit 1
  }
}
set slice_mw $::env(SLICE_POWER_MW)
set piece $::env(SLICE_PIN_PIECE)
if {![string is double -strict $slice_mw] || $slice_mw <= 0 || ![string is double -strict $piece]} {
  puts "FAIL  input          slice power '$slice_mw' mW or pin piece '$piece' um unreadable"
  puts "FAILED: top IR check, input unreadable"
  exit 1
}

# slice supply pins in pieces
# The analysis ties a block's supply to the grid at the centre of each pin shape. The slice's
# pins are M6 straps across its whole width, so each is cut into pieces of about SLICE_PIN_PIECE,
# and the slice's current enters along the straps as it does through the top's vias. A piece
# of 0 keeps the straps whole.
set source [open $::env(SLICE_LEF)]
set lines [split [read $source] "\n"]
close $source
set split_lef $reports/hcb_slice_pieces.lef
set target [open $split_lef w]
set pin ""
set layer ""
set pieces 0
foreach line $lines {
  regexp {^\s+PIN (\S+)} $line -> pin
  regexp {^\s+LAYER (\S+)} $line -> layer
  if {$piece > 0 && $pin in {VDD VSS} && $layer eq "M6"
      && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]
      && $x1 - $x0 > 2 * $piece} {
    set count [expr {int(round(($x1 - $x0) / $piece))}]
    set step [expr {($x1 - $x0) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      puts $target [format "%s%.4f %s %.4f %s ;" $indent [expr {$x0 + $index * $step}] $y0 \
        [expr {$x0 + ($index + 1) * $step}] $y1]
      incr pieces
    }
    continue
  }
  puts $target $line
}
close $target

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $split_lef
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $::env(SLICE_LIB_TYPICAL)
read_def $::env(CHECK_DEF)
read_sdc constraints/kippen_hcb/func.sdc

# sheet resistance from the platform's wire resistance per um at minimum width, and per cut
# The platform gives M8 and M9 none, so they take M7's, which is thinner than either.
set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
set rc [read $file]
close $file
foreach {-> kind name kohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$kind eq "via"} {
    $layer setResistance [expr {1000.0 * $kohms}]
  } else {
    $layer setResistance [expr {1000.0 * $kohms * [ord::dbu_to_microns [$layer getWidth]]}]
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# macro power: the slice's own sign-off figure, and the specification's figure for a prior macro
# Cells get their power from the timing views at the default activity.
set block [ord::get_db_block]
set slices 0
set priors 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hcb_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
    incr slices
  } elseif {$master eq "fakeram7_256x256"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$prior_mw * 1e-3}]
    incr priors
  }
}
verdict [expr {$slices == 4 && $priors == 4 && ($piece == 0 || $pieces > 0)}] macros \
  "$slices slices at $slice_mw mW, $priors prior macros at $prior_mw mW, $pieces slice pin pieces of about $piece um"

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# static drop of each rail, fed over the top's M9 supply pins
foreach net {VDD VSS} {
  set csv $reports/ir_$net.csv
  file delete $csv
  analyze_power_grid -net $net -voltage_file $csv
  if {![file exists $csv]} {
    verdict 0 drop/$net "no voltage file"
    continue
  }
  set file [open $csv]
  gets $file header
  set worst -1.0
  set where ""
  set rows 0
  set unread 0
  while {[gets $file row] >= 0} {
    set fields [split $row ,]
    set voltage [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      incr unread
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr rows
  }
  close $file
  if {$rows == 0 || $unread > 0} {
    verdict 0 drop/$net "$rows rows read, $unread unreadable in $csv"
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  verdict [expr {$percent <= $drop_limit}] drop/$net \
    [format "%.2f%% (%.1f mV) at %s, limit %.1f%%, %d nodes" $percent [expr {1000 * $worst}] $where \
       $drop_limit $rows]
}

if {$failures} {
  puts "FAILED: top IR check, $failures failing"
  exit 1
}
puts "PASSED: top IR check"
