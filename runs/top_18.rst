top-18: a band of 100 um and an empty prior channel
===================================================

top-18 placed the netlist of top-15 in a die of 468 x 464 um, with a band
of 100 um in place of 80 um and the west and east pin spans widened to
match. The rows of the channel between the prior macros were removed, so
that the channel carried only the macros' wires. Placement also charged the
clock gates with the lead that the tree gives them: the gates' clock pins
were set 80 ps before their registers, so that the repair before
legalizing saw the enable paths as they come out behind the tree.

Placement met the clock within 1.9 ps (``u_ingress.cb_c0_less1[2]`` to
``cb_a2[1]``), at 70.7% utilization against 84.8% for top-17.

The tree failed. The prior macros' clock pins sit halfway up the arm, at
the channel, and with no rows there their buffers stood up to 84 um away:

::

  top_registers_ps 580.5 604.8 749.2
  prior_macros_ps 580.2 827.3
  sink_window_ps 299.7

The repair behind the tree ended at -187.5 ps of setup at SS and -260.3 ps
of hold at FF, and global route overflowed by 41,953 tracks. The run was
dropped, and the channel kept its rows from then on.
