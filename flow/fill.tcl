source [file dirname [info script]]/common.tcl
load_stage 12_eco

# fillers of both flavors and no decap, because decap cells placed after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 13_fill
