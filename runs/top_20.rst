top-20: the prior write path held in the channel
================================================

top-20 replaced the blockage of top-19 with an inclusive region over the
prior channel, holding ``input_data``, ``even_data``, their clock gates,
their output inverters and every cell that drives a macro write pin (2,535
cells). The north strip region held 2,114 cells as before.

Placement ended at -15.5 ps (``u_egress.wb_stage_data[182]`` to
``m_wb_tdata[182]``). The tree did not: the leaf buffers of the registers
in the north strip and in the channel stood far from them, with wires of up
to 139 ps and slews up to 422 ps at the clock pins.

::

   5   35.9   28.6   76.0  531.3 ^ clkbuf_2_1__f__033481_/Y (BUFx16f_ASAP7_75t_SL)
  21   45.9   23.4   28.6  559.9 ^ clkbuf_leaf_5__033481_/Y (BUFx12f_ASAP7_75t_SL)
             421.8  139.4  699.3 ^ u_prior_buffer.port_data[67]$_DFF_P_/CLK

The top's registers spread from 440.9 to 650.3 ps (window 209.4 ps), and
the repair ended at -274.0 ps of setup at SS and -35.0 ps of hold at FF,
with 11,529 hold cells. Global route was stopped after its rounds had
reached 15,873 tracks of overflow, less than half that of top-19, which
confirms the diagnosis of top-19. The channel of 12 um left 8 um of rows
beside the macros' halos, too little for the write path and the buffers of
its tree together.
