top-11: the 80 um arm with the write-back registers above the macros
====================================================================

top-11 went back to the arm of the plan (80 um, 12 um channel) with the
band of top-08 (80 um, die 468 x 444 um), and held only the write-back
output registers and their clock gate (531 cells) in the strip above the
prior macros. Global routing came down from 314,915 tracks of overflow to
8,007:

::

  [INFO GRT-9038] Overflow: 8007 tracks on 7493 gcell edges, 7493 edges short of tracks.
  [INFO GRT-9011] Tightest area (274.7, 441.2) (277.0, 444.0) um: 230% of what detailed routing can fill; 10.2% of the die is above 100%.

Setup repair took the worst slack from -503.7 ps to -143.3 ps. A count of
the 1,048 ends still failing in the report, by the units at both ends,
shows where the rest lies:

.. list-table::
   :header-rows: 1

   * - From, to
     - Ends
     - Worst (ps)
   * - ``u_egress`` to ``m_wb_*`` ports
     - 60
     - -467.8
   * - ``u_egress`` to ``u_egress`` (drain FIFO read to the write-back registers)
     - 524
     - -317.9
   * - ``s_prior_tdata`` to ``u_prior_buffer``
     - 27
     - -187.0
   * - ``m_wb_tready`` to ``u_egress``
     - 2
     - -133.8
   * - ``u_address`` to ``u_address``
     - 215
     - -124.6
   * - ``u_ingress`` to ``u_ingress``
     - 119
     - -123.5
   * - ``u_address`` to ``u_crossbar``
     - 82
     - -108.3
   * - ``u_prior_buffer`` to ``u_prior_buffer``
     - 11
     - -86.3
   * - others (``u_readout``, ``u_crossbar``, ``u_deinterleave``, reset)
     - 8
     - -22.7

The write-back registers stood in the strip, 21 um from their pins, but
their output inverters, which are not registers and so were not in the
region, had been placed at the foot of the arm's channel, 190 um away::

  Startpoint: u_egress.m_wb_tdata[88]$_DFF_P_
  Endpoint: m_wb_tdata[88] (output port clocked by clk)
     2   35.6  452.4  213.6  213.6 ^ u_egress.m_wb_tdata[88]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   43.3  527.4  411.9  625.5 v _117611_/Y (INVx1_ASAP7_75t_L)
                            -467.8   slack (VIOLATED)

The worst ingress path was the check that E is a multiple of 6, whose
E mod 3 ran digit by digit through nine steps (-123.5 ps, ``r0_data`` to
``h1_e_multiple``). Hold before repair was -7.4 ps, and ``rst_n`` met its
bound with 403.5 ps to spare. The routability forecast and mode ``shift``
were not run.

The next run adds the registers' output inverters and every cell on the
north port nets to the region, holds the prior input register there too,
and builds both modulo-3 steps of the ingress as trees.
