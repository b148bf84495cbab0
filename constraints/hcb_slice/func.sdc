set timing_mode func
set clock_period 678.168
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clock.sdc]

# scan shift is off in functional operation, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir derate.sdc]
source [file join $constraints_dir boundary.sdc]

source [file join $constraints_dir reset.sdc]
source [file join $constraints_dir write.sdc]
source [file join $constraints_dir marker.sdc]
source [file join $constraints_dir credit.sdc]
source [file join $constraints_dir commit.sdc]
source [file join $constraints_dir read.sdc]
source [file join $constraints_dir release.sdc]
source [file join $constraints_dir drain.sdc]
source [file join $constraints_dir test.sdc]
