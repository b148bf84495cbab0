top-pnr-02: global route of the top behind its tree
===================================================

top-pnr-02 takes the resized top (commit 2e01226, band of 80 um, die 468 x
444 um, 105,966 synthesized cells) through placement, the tree of
top-pnr-01 and repair, into global route. Global route does not close, so
the top has no routed layout yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - 1 to 7, floorplan to detailed placement
     - 178 s (global placement 85 s, detailed placement 74 s)
     - as placed by the floorplan's own stages
   * - 8, clock tree
     - 123 s
     - slice pins 279 to 280 ps, window 46.9 ps, latest 524.8 ps
   * - 9, repair behind the tree
     - 230 s
     - setup -147.2 ps at SS in ``func``, hold +0.1 ps at FF, 25,050 hold
       buffers
   * - 10, global route
     - about 180 s
     - stopped on congestion (GRT-0116)

The router's last round, with the layers' capacity reduced by 25% for
detailed routing:

::

  [INFO GRT-9038] Overflow: 33615 tracks on 28775 gcell edges, 1466 edges short of tracks.
  [INFO GRT-9011] Tightest area (240.5, 334.0) (242.8, 336.3) um: 141% of what detailed routing can fill; 5.8% of the die is above 100%.
  Total         10679027       3932131           36.82%            10 /  9 / 36754

M6 holds 14,479 of the congested edges, M4 9,462 and M2 6,936, while M7 is
14% used. Of the 14,201 congested places in the router's report, 6,329 lie in
the west part of the band, most of them just above the pin edge of
``u_slice_sw``, 5,337 in the north arm around the prior macros' channel, and
2,534 in the centre of the band.

To tell the tree's share from the placement's, the placed and the tree-built
layouts were routed alone with the same reduction, allowing congestion. The
placed layout already overflows by 30,580 tracks and the tree adds 4,356, so
most of the congestion comes with the placement. Repair behind the tree left
the overflow about where it was (30,888 in its own report) in spite of its
25,050 hold buffers.

.. list-table::
   :header-rows: 1

   * - Layout routed
     - Overflow (tracks)
     - Congested places
   * - detailed placement
     - 30,580
     - 14,936
   * - clock tree
     - 34,936
     - 15,687
   * - repair behind the tree
     - 30,888
     - 14,201

With the reduction at 10% instead of 25%, global route came to 364 tracks on
358 edges (282 of them on M6), tightest at (224.6, 336.3) um over the
west column of prior macros next to their pins, and still stopped. That
global route was then allowed to go on with its congestion and routed in
detail outside the flow, on four threads, to count the router's markers. The
router ended on its own after four rounds and 8 min 43 s:

::

  [INFO DRT-0199]   Number of violations = 619.
  [WARNING DRT-9910] 619 violations are left after 4 rounds; this call does not close the route.

Of the 619 markers, 411 lie in the band and 161 in the north arm. The most
frequent are end-of-line keep-outs on M2 (120) and M4 (79), end-of-line
spacing on M2 (60), shorts on M6 (55) and M2 (41), and 29 each of wires
outside the die on M5 and M7, at the north and west pins. The reduction of
10% stays out of the committed settings, which keep 25% like the slice, since
it only moves the shortage from global to detailed route.

The fix lies in the floorplan. The north arm's channel carries the prior
stream, the write-back stream and the prior macros' pins, and the band above
``u_slice_sw`` carries the slice's pins on M5 with the ingress and crossbar
logic. Neither the tree nor repair can free those tracks. The pins that the
router found outside the die belong to the floorplan's pin placement. Nothing
after global route (fill, final, GDS, hand-off views) was reached in the
flow, the targets ``top-route`` and ``top-final`` were not run to their end,
and no timing on routed or extracted wires exists for the top.
