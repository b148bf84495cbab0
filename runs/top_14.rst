top-14: a registered stage between the drain FIFO and the write-back outputs
============================================================================

top-14 placed the netlist of commit 3d62008 in the floorplan of top-12. It
differs from the netlist of top-12 in two ways. The smaller write datapath
is in, and the write-back read of the drain FIFO is registered once before
the ``m_wb`` output registers. Synthesis gave 101,201 cells (97,589 without
the new stage), 31,635 of them registers, and an estimate that meets the
clock by 47 ps.

The worst path of top-12 ran from the FIFO's read pointer through its read
multiplexer and 420 um of wire to the output registers in the north strip.
The stage now sits between the two. It is loaded from the FIFO and hands its
beat to the output register, or to a skid register beside it when
``m_wb_tready`` holds the output. The stage hands a beat on only while the
skid is empty, so ``m_wb_tready`` no longer reaches the FIFO's side. A beat
reaches ``m_wb`` one cycle later than before, and ``m_dec`` is unchanged.
The write-back stream still counts a beat as done only when it is
transferred, so the two streams slip apart by at most the FIFO's 16 beats.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-14
   * - cells after synthesis
     - 106,880
     - 101,201
   * - standard-cell area after placement
     - 21,552 um2
     - 21,640 um2
   * - utilization, cells and macros over the core
     - 83.8%
     - 83.8%
   * - setup WNS before / after the setup repair
     - -416.1 / -83.2 ps
     - -197.7 / -38.8 ps
   * - failing ends after the setup repair
     - 790
     - 81
   * - setup WNS / TNS at SS, mode ``func``
     - -89.6 / -12,160 ps
     - -32.4 / -359 ps
   * - setup WNS at SS, mode ``shift``
     - +273.4 ps
     - -691.2 ps
   * - hold WNS before repair (ideal clocks)
     - -8.1 ps
     - -8.2 ps
   * - global route overflow
     - 12 tracks
     - 2 tracks
   * - share of the die above routing capacity
     - 6.8%
     - 9.0%
   * - forecast violations of a first detailed route
     - 36,539
     - 51,059

No path of ``u_egress`` is left among the failing ends in mode ``func``.
What remains lies in the codeblock engine of the ingress, with one path of
the write datapath into the crossbar::

  Startpoint: u_ingress.cb_a2[0]$_DFFE_PP_
  Endpoint: u_ingress.row_index[6][13]$_DFFE_PP_
                             -32.4   slack (VIOLATED)

  Startpoint: u_ingress.cb_last_lanes[1]$_DFFE_PP_
  Endpoint: u_ingress.cb_last_count[24]$_DFFE_PP_
                             -15.8   slack (VIOLATED)

  Startpoint: u_address.unit_rotate[6]$_DFFE_PP_
  Endpoint: u_crossbar.g_slice[3].entry_data_n[0][37]$_DFFE_PP_
                             -12.5   slack (VIOLATED)

The pass decision of ``hcb_address`` (-77.1 ps in top-12) no longer fails.
It changed with the smaller write datapath, not with this run.

During the setup repair the worst end was the enable of the skid's clock
gate (-62 ps), which waited for ``m_wb_tready`` across the band. The final
report does not list it, but the enable was taken off the port in the next
netlist.

Mode ``shift`` now fails. Its worst paths run from ``scan_en`` to the scan
enables of the crossbar's entry registers through a chain of 28 buffers that
the repairs built while ``scan_en`` was held at zero in mode ``func``. One
stage of it crosses about 300 um of the die::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_crossbar.g_slice[0].entry_data_n[2][33]$_DFFE_PP_
     65  111.6  143.7 1080.9 4413.7 v rebuffer703/Y (BUFx12f_ASAP7_75t_L)
                            -691.2   slack (VIOLATED)

This net is buffered by the layout scripts, not by the RTL, and the
failure is still open. The routability forecast is worse than in top-12
(9.0% of the die above capacity, most of it at the channel between the
prior macros at x = 225 um), but the overflow is down to 2 tracks.
