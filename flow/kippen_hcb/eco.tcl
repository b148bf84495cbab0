# settings of the top for repair on the routed layout
set modes {func shift}
# The repair on extracted wires aims 10 ps past zero, since it left ends 3 to 5 ps short on
# a few paths of the address and crossbar logic (top-23).
set setup_margin 10
set eco_hold_margin 5

source [file dirname [info script]]/../eco.tcl
