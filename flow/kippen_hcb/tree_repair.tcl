# settings of the top for repair behind the tree
set modes {func shift}
set port_buffer BUFx2_ASAP7_75t_L
set setup_margin 0
set hold_margin 0

source [file dirname [info script]]/../tree_repair.tcl
