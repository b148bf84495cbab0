top-22: regions released before repair
======================================

top-22 is top-21 with the placement regions removed at the start of
detailed placement. Global placement has put their members in place by
then, and the repair, the tree and the later repairs may use the rows of
the north strip and the prior channel for the cells that they add.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17
     - top-22
   * - die, band, north arm
     - 468 x 444, 80, 80 um
     - 476 x 464, 100, 88 um
   * - setup WNS at placement (gate lead charged)
     - -1.8 ps (no gate lead)
     - -33.6 ps
   * - top registers, window over every sink, latest sink
     - 498.6 to 531.1, 41.7, 533.9 ps
     - 460.2 to 493.2, 55.4, 515.7 ps
   * - slice clock pins
     - 292.8 to 293.4 ps
     - 272.8 to 274.8 ps
   * - hold cells behind the tree
     - 6,786
     - 7,053
   * - setup WNS / TNS at SS behind the tree
     - -115.3 / -19,013 ps
     - -73.3 / -2,849 ps
   * - setup WNS / TNS at SS after global route and its repair
     - not reached
     - -37.2 / -633 ps
   * - hold WNS at FF after global route
     - not reached
     - +6.7 ps
   * - global route overflow
     - 74,925 tracks
     - 6,083 tracks
   * - share of the die above what detailed routing can fill
     - 6.4%
     - 2.5%

The overflow that is left lies on the horizontal layers (2,642 edges on
M4, 1,832 on M6 and 1,360 on M2), and the tightest place is in the band
at (208.6, 209.8) um, at 113% of what detailed routing can fill. The worst
end behind the tree was ``s_prior_tready`` (-137.9 ps before repair), the
prior buffer's ready flag, which is computed in the band and leaves at the
north edge, 180 um away.

The layout then went through detailed routing, the repair on extracted
wires, fill and the final stage, in about 16 minutes for all stages on
eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - 11, detailed route
     - 172 s
     - 26,833 markers after the first round, 3 after the tenth
   * - 12, repair on extracted wires and routing again
     - 133 s
     - 1,446 hold cells and 179 resized; 2 markers
   * - 14, final, timed by the flow's own extraction
     - 21 s
     - setup -6.6 ps (TNS -11.8 ps) at SS, hold +6.9 ps at FF in
       ``func``; ``shift`` +152.8 ps and +6.9 ps

The two markers left are M4 spacing at the edge where the two prior macros
of each column abut, next to the lower macro's clock pin and the upper
macro's ``rd_out[0]``, whose access wires come within 0.05 um of the other
macro's blockage::

  violation type: Metal Spacing
	srcs: net:_032916_ inst:u_prior_buffer.g_macro\[0\].u_ram.u_macro
	bbox = (227.9540, 365.9040) - (227.9780, 365.9520) on Layer M4

The worst setup ends are ``u_prior_buffer.fill_slot`` to ``rows_used[6]``
(-6.6 ps) and ``rows_used[8]`` (-4.5 ps). The final layout holds 140,040
cells, 24.9% of them SLVT.
