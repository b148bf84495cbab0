top-01: first top placement, slice pins shut in
===============================================

The top was placed with a stand-in netlist (see the run table) and the
abstract of slice-01. Its floorplan follows the plan, with these changes
forced by the grids:

.. list-table::
   :header-rows: 1

   * - Size
     - Plan
     - Layout
     - Reason
   * - core
     - 468 x 424 um
     - 467.964 x 423.9 um
     - 8,666 sites of 0.054 um and 1,570 rows of 0.27 um fit the die
   * - band
     - 60 um
     - 59.9 um
     - north slices flush with the core's top edge at y = 241.9 um
   * - channel between the south slices
     - 12 um
     - 11.912 um
     - ``place_macro`` snaps each slice to its M5 pin tracks (0.048 um)
   * - north arm
     - 80 um
     - 79.928 um
     - the same snapping, NE slice at x = 273.928 um
   * - west and east strips
     - 34 um
     - 34.032 and 34.020 um
     - the same snapping

The prior macros stand flush with the band, ``MY`` at x = 194.732 um and
``R0`` at x = 239.982 um, which leaves a 14 um strip at the north edge for
the port registers of ``s_prior`` and ``m_wb``.

Cause
-----

Global routing began with 66,515 tracks of overflow and ended at 198, with
the crowding in the gcell rows along the slice pin edges (y = 182 and
241.9 um) and at the north edge. ``pin_access`` then showed why: it found no
access point on any of the 2,736 slice pins, in all four orientations.

``write_abstract_lef -bloat_occupied_layers`` blocks each used layer over
the whole outline, and 3 nm beyond it, so the M5 blockage covered every M5
pin. An abstract with detailed shapes within 1 um of the edge still left
1,576 pins without access, and one with no blockage at all left none.

Fix
---

The views stage clips every blockage to the outline and stops the M5
blockage 0.5 um short of the pin edge (``pin_access_depth``). Every slice
pin then has an access point. The slice's own router must keep other nets'
M5 wires out of that band until the abstract is written from a routed
slice. Results are in top-02.
