# bounds for the tree builder
# laypnr's clock_tree_synthesis takes a limit on skew and a slew aim at the register pins
# (-max_skew, -max_slew), which OpenROAD's lacks; a tool without them returns no options here.
proc tree_bound_options {max_skew max_slew} {
  list -max_skew $max_skew -max_slew $max_slew
}
