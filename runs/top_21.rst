top-21: a channel of 20 um
==========================

top-21 widened the north arm from 80 to 88 um, so that the prior channel
is 20 um, with 16 um of rows beside the macros' halos. The die became 476 x
464 um, the strips beside the south slices 38 um, and the north and south
pin spans moved with the arm and the south channel. Everything else was as
in top-20.

Placement ended at -33.6 ps (``u_ingress.frame_state[0]`` to
``beat_row_segments[14]``, along the longer west strip), and the floorplan
and scan check passed on it. The tree was still wrong, though only in the
prior buffer: its registers spread from 394.5 to 594.7 ps, while every
other module stayed within 454.7 to 505.5 ps. The clock gate of the write
registers was hung on the second level of the top's tree, 258 ps ahead of
its registers, and the repair behind the tree started from -919.4 ps:

::

  Endpoint: u_prior_buffer.u_input_gate.u_icg
     4   38.7   32.1   28.0  926.7 ^ clkbuf_0_clock_top17763/Y (BUFx24_ASAP7_75t_SL)
                35.5    4.9  931.6 ^ u_prior_buffer.u_input_gate.u_icg/CLK (ICGx5p33DC_ASAP7_75t_SL)
                            -406.2   slack (VIOLATED)

A walk down that gate's branch showed every one of its buffers at the
channel's two ends (y = 281 and 450 um) and none in the channel, where its
512 registers stand, so each leaf drove a wire of up to 170 um. The
regions of the north strip and the channel kept all other cells, clock
buffers included, out of their rows. The run was stopped in its repair. A
second tree with ``-clone_clock_gates`` gave the same figures.
