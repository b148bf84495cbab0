top-02 to top-05: slice pins open to the top
============================================

top-02 repeated top-01 with the abstract opened at the pin edge, and top-03,
top-04 and top-05 used the abstracts of slice-04, slice-05 and slice-06. The netlist is the stand-in in both, so setup
figures show only its own long paths (an ``m_wb`` output register placed at
the center in top-02, a 1,024-flop enable in top-03).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
     - top-02
     - top-03
     - top-04
     - top-05
   * - slice pins without an access point
     - 2,736
     - 0
     - 0
     - 0
     - 0
   * - global route overflow
     - 198 tracks
     - 34 tracks
     - 81 tracks
     - 183 tracks
     - 2 tracks
   * - forecast violations of a first detailed route
     - 3,936
     - 885
     - 1,027
     - 1,060
     - 1,030
   * - share of the die above 100%
     - 1.1%
     - 1.1%
     - 1.1%
     - 1.3%
     - 1.1%

The spread from top-02 to top-05 comes from the stand-in
netlist, whose own logic lands differently with each slice view. The
crowding that remains lies in the first gcell row of the band below the
north slices' pins, where 684 pins a slice turn from M5 into the band, and
at the north edge with its 1,055 pins. With the real top these figures need
checking again before the band height is frozen.

top-02 also showed that the slice scan outputs are timed in ``func`` against
the 340 ps scan budget at the top, and that the north slices are 430 um of
wire from the scan ports in the south channel::

  Startpoint: gen_slice[2].g_ne.u_slice_ne
  Endpoint: scan_out[12] (output port clocked by clk)
                              -219.5   slack (VIOLATED)

``make check-floorplan-top`` passed on top-03, top-04 and top-05: eight macros as planned, all
ports on their sides, four top chains of 1,217 and 1,218 flops, the two
synchronizer flops left out.
