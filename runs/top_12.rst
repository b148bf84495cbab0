top-12: the whole way from the north registers to their pins
============================================================

top-12 placed the netlist of commit bb11807 (106,880 cells; the modulo-3
steps of the ingress built as trees) in the floorplan of top-11, with the
region above the prior macros now holding the write-back output registers,
the prior input register, their clock gates, their output inverters and
every cell on the ``m_wb_*`` and ``s_prior_*`` port nets: 2,114 cells, about
half of the strip's 912 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-07
     - top-11
     - top-12
   * - standard-cell area after placement
     - 22,082 um2
     - 21,564 um2
     - 21,552 um2
   * - utilization, cells and macros over the core
     - 85.6%
     - 84.0%
     - 83.8%
   * - setup WNS / TNS at SS, mode ``func``
     - -665.4 / -85,788 ps
     - -467.8 / -74,772 ps
     - -89.6 / -12,160 ps
   * - setup WNS at SS, mode ``shift``
     - +305.1 ps
     - not read
     - +273.4 ps
   * - hold WNS before repair (ideal clocks)
     - -8.2 ps
     - -7.4 ps
     - -8.1 ps
   * - global route overflow
     - 454 tracks
     - 8,007 tracks
     - 12 tracks
   * - share of the die above routing capacity
     - 8.1%
     - 10.2%
     - 6.8%
   * - forecast violations of a first detailed route
     - 155,446
     - not read
     - 36,539
   * - slack of ``rst_n`` to the synchronizer
     - +305.1 ps
     - +403.5 ps
     - +273.4 ps

Setup repair took the worst slack from -416.1 ps to -83.2 ps (2,444 to 790
failing ends). The ports of the north edge no longer appear among the worst
paths. Two kinds remain::

  Startpoint: u_egress.wb_load[3]$_DFFE_PP_
  Endpoint: u_egress.m_wb_tdata[160]$_DFF_P_
                             -89.6   slack (VIOLATED)

  Startpoint: u_address.resume_row[1]$_DFFE_PP_
  Endpoint: u_address.a_word_valid[8]$_DFFE_PP_
                             -77.1   slack (VIOLATED)

The first is the write-back read of the drain FIFO. The placer put the
FIFO at the east end of the band (its registers at x = 388 to 458 um), next
to the decoder outputs, which leaves 420 um of wire from its read
multiplexer to the write-back registers above the prior macros; the
multiplexer and its select take 430 ps of the path and the wire 290 ps.
The second lies in the write datapath, in the pass decision of
``hcb_address``.

Overflow is down to 12 tracks, in the channel between the prior macros
(145% at x = 225 um, y = 367 um).
