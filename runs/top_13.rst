top-13: the drain FIFO held at the middle of the band
=====================================================

top-13 tried to shorten the write-back read of top-12 by holding the 8,432
registers of the drain FIFO, with their clock gates, in a region of 130 x
64 um at the middle of the band, in its upper part, about 220 um from both
the decoder and the write-back output registers. Everything else was as in
top-12.

The middle of the band is where the slices' pins, the crossbar, the tracker
and the readout already meet. The FIFO took it over, and the rest was
pushed outwards:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-13
   * - setup WNS before / after the setup repair
     - -416.1 / -83.2 ps
     - -669.7 / -244.5 ps
   * - setup WNS / TNS in the report, mode ``func``
     - -89.6 / -12,160 ps
     - -620.8 / -210,926 ps
   * - global route overflow
     - 12 tracks
     - 529,221 tracks
   * - share of the die above routing capacity
     - 6.8%
     - 21.9%

::

  Startpoint: u_crossbar.g_slice[1].credit[15][1]$_DFF_P_
  Endpoint: u_crossbar.g_slice[1].credit[4][1]$_DFF_P_
                            -620.8   slack (VIOLATED)

  Startpoint: u_prior_buffer.take_slot$_DFFE_PP_
  Endpoint: u_readout.release_prior[283]$_DFF_P_
                            -591.1   slack (VIOLATED)

  [INFO GRT-9011] Tightest area (273.6, 262.2) (275.9, 264.5) um: 2881% of what detailed routing can fill; 21.9% of the die is above 100%.

The region was dropped again and the floorplan of top-12 stands. The
write-back read of the drain FIFO needs a change in the RTL instead (a
registered stage between the FIFO and the write-back outputs), not a place
for the FIFO. The routability forecast and mode ``shift`` were not run.
