top-06: the first top on its own netlist
========================================

top-06 is the first placement of the top from its synthesized netlist
(commit ea974cd, 130,274 cells, 33,816 flops), on the views of slice-06. It
shows that the top does not fit its floorplan. The cells fill the band, the
west and east strips and the channel between the south slices, and the
placer packs them to 90% of the free area.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-05 (stand-in)
     - top-06
   * - standard-cell area
     - 3,283 um2
     - 26,225 um2
   * - utilization, cells and macros over the core
     - 78.5%
     - 90.1%
   * - global route overflow
     - 2 tracks
     - 64,876 tracks
   * - share of the die above routing capacity
     - 1.1%
     - 17.7%
   * - setup WNS / TNS at SS, mode ``func``
     - not meaningful
     - -718.8 ps / -2,446,451 ps
   * - setup WNS at SS, mode ``shift``
     - +683.8 ps
     - not read
   * - hold WNS before repair
     - -8.3 ps
     - -8.4 ps

The worst paths start in ``u_address`` (the row placement of the write
datapath) and end at clock-gate enables and at crossbar queue entries:

::

  Startpoint: u_address.pass_segment[0]$_DFFE_PP_
  Endpoint: clockgate$_828 (rising clock gating-check end-point clocked by clk)
                               -718.8   slack (VIOLATED)

The reset input also misses its bound to the synchronizer by 37 ps, because
``rst_n`` enters at the south-west corner and its flops were placed in the
band.

The cause is the write datapath from ``hcb_ingress`` to ``hcb_crossbar``,
which synthesizes to about 96,000 cells against the plan's 35,000 for the
whole top, with about 36 gate levels in one stage of ``hcb_address``. The
floorplan is not at fault, and no layout setting can recover this. The
datapath is being reworked in the RTL, with the same boundary ports, and
the top will be placed again on the new netlist. Routing was not attempted.
