set timing_mode func
set clock_period 678.168
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clock.sdc]

# scan shift is off in functional operation, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir derate.sdc]
source [file join $constraints_dir boundary.sdc]

source [file join $constraints_dir reset.sdc]
source [file join $constraints_dir llr.sdc]
source [file join $constraints_dir prior.sdc]
source [file join $constraints_dir decoder.sdc]
source [file join $constraints_dir writeback.sdc]
source [file join $constraints_dir test.sdc]
