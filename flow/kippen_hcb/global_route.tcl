# settings of the top for global route and its repair
set modes {func shift}
set setup_margin 0
set hold_margin 5
set route_adjustment 0.25

source [file dirname [info script]]/../global_route.tcl
