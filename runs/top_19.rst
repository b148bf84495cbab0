top-19: a soft blockage over the prior channel
==============================================

top-19 kept the band of 100 um and the gate lead of top-18, and gave the
prior channel its rows back under a soft blockage, so that global placement
left it empty while the tree could still place buffers there.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-19
   * - setup WNS at placement
     - -21.9 ps (``u_egress.wb_stage_data[51]`` to ``m_wb_tdata[51]``)
   * - tree: slice pins, window over every sink, latest sink
     - 271.7 to 273.3 ps, 55.7 ps, 514.7 ps
   * - setup WNS / TNS at SS after repair
     - -68.9 / -2,497 ps
   * - hold WNS at FF after repair, cells inserted
     - +5.7 ps, 6,438
   * - global route overflow
     - 40,917 tracks

The router named the cause:

::

  [WARNING GRT-1285] 3113 nets must cross the edge of the area from (193.2, 282.1)
  to (274.2, 464.0) um, but at these settings the router counts 2142 tracks across it

The prior buffer registers each beat twice (``input_data``, then
``even_data`` for the even beat) and merges them for the macros' 1,024 write
pins. With the channel blocked, and before it with the channel full of other
cells, those 1,024 registers stood in the band. Every prior bit then crossed
the arm's edge down from the port registers and up again to the macros, on
top of the 1,024 bits of read data and the 512 of write-back data. The
next run holds that write path in the channel.
