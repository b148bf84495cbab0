set modes {func shift}

source [file dirname [info script]]/../detail_route.tcl
