set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first so that it gives the units, macros and views last
set libraries {}
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    lappend libraries $::env(LIB_DIR)/$macro.lib
}
lappend libraries {*}$::env(SYNTH_VIEWS)
read_liberty $libraries

read_lef $::env(LEF_DIR)/asap7_tech_1x_201209.lef
read_lef $::env(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $::env(LEF_DIR)/$macro.lef
}

# cells that scan and layout cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, the layout swaps the other flops to SDFH or SDFL itself,
# and the weak xp cells are barred as in the platform
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach module $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the layout swaps every flop for its scan twin, whose input mux costs about 18 ps on each path,
# so synthesis aims at 96% of the period
set_layout_estimate -figures {aim 0.96}

# clock gates beyond those of hcb_clock_gate
set_clock_gating

link_design $top
read_sdc -read_dir $::env(SIGNOFF_HELPER_DIR) $::env(SYNTH_SDC)

# port delays count from the mean register clock arrival, so no tree latency is charged to port paths
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

write_netlist $out/synth.v
file delete -force $out/sdc
file copy [file dirname $::env(SYNTH_SDC)] $out/sdc

report_results
report_estimate -path_count 4
report_checks -path_count 20 -format end
report_checks -path_count 5

# cell counts and slack
set counts [dict create total 0 logic 0 registers 0 async_registers 0 clock_gates 0 buffers 0 ties 0 slvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $::env(SYNTH_BLACKBOX)} {
        dict incr counts macros
        continue
    }
    dict incr counts total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
    if {[string match DFFASR* $master]} {
        dict incr counts async_registers
        puts "asynchronous register [get_full_name $cell]"
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts registers
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
}

set summary [open $out/summary.txt w]
dict for {name value} $counts {
    puts $summary [format "%-16s %d" $name $value]
}
puts $summary [format "%-16s %.1f" slvt_percent [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $summary [format "%-16s %.1f" cell_area_um2 $area]
puts $summary [format "%-16s %.1f" unrepaired_slack_ps [worst_slack -max]]
close $summary
