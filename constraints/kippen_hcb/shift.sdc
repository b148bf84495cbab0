set timing_mode shift
set clock_period 4000.0
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clock.sdc]
source [file join $constraints_dir derate.sdc]
source [file join $constraints_dir boundary.sdc]

source [file join $constraints_dir reset.sdc]
source [file join $constraints_dir llr.sdc]
source [file join $constraints_dir prior.sdc]
source [file join $constraints_dir decoder.sdc]
source [file join $constraints_dir writeback.sdc]
source [file join $constraints_dir test.sdc]
