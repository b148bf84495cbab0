set modes {func shift}

source [file dirname [info script]]/../final.tcl
