top-07: the reworked top in a taller band
=========================================

top-07 placed the top from the RTL of commit f094573 (109,125 cells, 30,543
flops, 17,716 um2 before the scan swap), on the views of slice-06. Its
constraints already held the ``scan_out`` exception of commit 1682c0f, but
not yet the one of ``scan_in``.
The band was raised from 60 to 72 um (die 468 x 436 um), and the two
flops of the reset synchronizer were placed and held at the middle of the
band. The flow was unchanged: global placement, scan stitching, slew and
capacitance repair and legalization, with no setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-06
     - top-07
   * - cells in the netlist
     - 130,274
     - 109,125
   * - standard-cell area after placement
     - 26,225 um2
     - 22,082 um2
   * - utilization, cells and macros over the core
     - 90.1%
     - 85.6%
   * - global route overflow
     - 64,876 tracks
     - 454 tracks
   * - share of the die above routing capacity
     - 17.7%
     - 8.1%
   * - setup WNS / TNS at SS, mode ``func``
     - -718.8 ps / -2,446,451 ps
     - -665.4 ps / -85,788 ps
   * - setup WNS at SS, mode ``shift``
     - not read
     - +305.1 ps
   * - slack of ``rst_n`` to the synchronizer
     - -37.0 ps
     - +305.1 ps
   * - hold WNS before repair
     - -8.4 ps
     - -8.2 ps

In top-06 the placer had put the synchronizer at x = 349 um in the east of
the band, 581 um of wire from ``rst_n``. Held at the middle of the band it is
about 430 um from the pin and 230 to 240 um from each handshake output that
it forces, and the reset input now meets its bound with 305 ps to spare.

The worst paths fall into three kinds::

  Startpoint: scan_in[11] (input port clocked by clk)
  Endpoint: u_slice_nw (rising edge-triggered flip-flop clocked by clk)
                            -665.4   slack (VIOLATED)

  Startpoint: u_egress.m_wb_tdata[305]$_DFF_P_
  Endpoint: m_wb_tdata[305] (output port clocked by clk)
                            -619.2   slack (VIOLATED)

  Startpoint: u_ingress.h1_ncb[2]$_DFFE_PP_
  Endpoint: u_ingress.header_kind[0]$_DFFE_PP_
                            -229.8   slack (VIOLATED)

The scan inputs are timed in ``func`` against the 340 ps budget, and their
slice pins lie up to 250 um from the south edge, although ``scan_en`` is
held low there and the scan inputs of the flops are not selected. The
write-back output registers were drawn into the band, 305 um of wire below
their pins on the north edge, where the 340 ps budget leaves 318 ps after
the uncertainty. The header check of ``hcb_ingress`` is a chain of 14 gates
that synthesis built as a ripple of compares, and its register sits 150 um
away in the band, where the tracker reads it.

Congestion is left at the mouth of the channel between the south slices
(142% at x = 234 um, y = 181 um), where the placer had put cells that can
only leave the channel through the band. The forecast of a first detailed
route still counts 155,446 violations. Routing was not attempted.
