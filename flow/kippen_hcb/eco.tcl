# settings of the top for repair on the routed layout
set modes {func shift}
set setup_margin 0
set eco_hold_margin 5

source [file dirname [info script]]/../eco.tcl
