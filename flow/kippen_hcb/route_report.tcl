set modes {func shift}

source [file dirname [info script]]/../route_report.tcl
