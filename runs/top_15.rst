top-15: the codeblock engine's sums one step earlier
====================================================

top-15 placed the netlist of commit 3b97d14 in the floorplan of top-12.
It has two changes over top-14.

In the codeblock engine of the ingress, step 4 added two registers and
reduced the sum modulo Nc in the same cycle for rows 3 to 7 (``cb_a2`` to
``row_index[6]``, -32.4 ps in top-14). Step 3 had only the three sums of
6 L. Step 3 now adds the sums of rows 3 to 7 with their candidates less Nc,
and row 7 takes a1 + 2 L + 4 L directly, so the registers of 6 L are gone.
Step 4 only chooses among the candidates by their signs. The lane counts of
the last beat were split in the same way. Step 2 keeps the span of each row
and step 3 divides it by 6. ``row_index`` is loaded in the same cycle as
before, so ``s_llr_tready`` still stays low for at most four cycles after a
header. The engine grew by 562 cells.

The skid of the write-back stage now copies every beat that the stage hands
on and keeps it only when the output register is held. Its clock gate no
longer waits for ``m_wb_tready`` (-62 ps during the repair of top-14).

Synthesis gave 101,763 cells, 31,819 of them registers, and an estimate
that meets the clock by 32 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14
     - top-15
   * - cells after synthesis
     - 101,201
     - 101,763
   * - standard-cell area after placement
     - 21,640 um2
     - 21,518 um2
   * - setup WNS before / after the setup repair
     - -197.7 / -38.8 ps
     - -250.2 / -2.9 ps
   * - failing ends after the setup repair
     - 81
     - 1
   * - setup WNS / TNS at SS, mode ``func``
     - -32.4 / -359 ps
     - -1.8 / -1.8 ps
   * - setup WNS at SS, mode ``shift``
     - -691.2 ps
     - +121.6 ps
   * - hold WNS before repair (ideal clocks)
     - -8.2 ps
     - -8.2 ps
   * - global route overflow
     - 2 tracks
     - 1 track
   * - share of the die above routing capacity
     - 9.0%
     - 7.2%
   * - forecast violations of a first detailed route
     - 51,059
     - 57,512

The one failing end is the skid's valid flag, which the placer put away
from the north strip, behind 136 ps of wire from the port::

  Startpoint: m_wb_tready (input port clocked by clk)
  Endpoint: u_egress.wb_skid_valid$_DFFE_PP_
     1    4.4   31.2  136.3  601.0 ^ rebuffer20065/Y (BUFx3_ASAP7_75t_SL)
                              -1.8   slack (VIOLATED)

The next ends in mode ``func`` have 4 to 9 ps of slack and lie in the pass
logic of ``hcb_address`` (``resume_segment`` to ``a_slice``) and the header
decode of the ingress (``r0_data`` to ``h1_product_low``).

The chain of buffers on ``scan_en`` that failed mode ``shift`` in top-14 was
not built this time. The worst ``scan_en`` path now has 973 ps of slack, so
that failure came from the placement and repair of that run and not from
the design. The net has no buffering of its own in the layout scripts, so
it may come back.

A second run of the same netlist and scripts, after top-16, gave the same
figures in both modes.
