top-29: edge-rail vias in the grid stage (failed)
=================================================

The full sign-off run on top-28 (runs/top_28.rst) failed its IR check on
``VSS``: 10.6% (74.2 mV) against the 2% of the limits, at
``hold24109`` (273.294, 463.86). Every node above 14 mV lay on the top
row's upper rail in the north arm, at y = 463.86 um, the core's top edge,
and the drop grew from the arm's west end to its east end.

Diagnosis, on top-28's grid stage (``2_power.odb``) with an odb script:

- The core ends at y = 463.86 um and the die at 464 um. The top row's
  upper ``VSS`` rail lies on the core's edge, from x = 196.02 to 279.94 um.
- pdngen puts no via on that rail: its M2-M3 via would reach 463.874 um,
  past the core, though not past the die. It trims the M5 straps at the
  last via, at 463.343 um.
- The rail had one via stack, at x = 198.816 um, the one that the
  grid step adds where a block cuts straps short. It was fed from there,
  over 80 um of M1 and M2 rail.
- The slice has the same edge: its worst ``VSS`` node (0.93% in slice-10's
  sign-off run) lies on its top rail too, within the slice's limit.

The first fix went into the grid stage (``flow/kippen_hcb/power.tcl``):
each M5 strap that ended one rail short of the edge was lengthened to it,
and its via stack on the rail below was copied up one rail pitch. On the
grid stage alone this added 15 stacks on ``VSS``. (``-extend_to_boundary``
on the M5 straps had added none on the top edge, and took 12 of the 15
stacks off the bottom edge.)

The whole top then ran again from the grid stage, with the same netlist
and settings (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-27 / top-28
     - top-29
   * - detailed placement, worst slack
     - -11.4 ps
     - -24.0 ps
   * - global route, setup WNS / TNS at SS, ``func``
     - -14.0 / -47.0 ps
     - -50.5 / -4,885.6 ps
   * - detailed route, router markers
     - 0
     - 46, all corner spacing on M5 between a lengthened strap's end
       (463.883 um) and the M5 access wire of a port on the die's top edge
       (``s_prior_tdata``)
   * - ECO stage, setup WNS at SS, ``func``
     - -5.3 ps before, +6.3 ps after
     - -39.6 ps before; 47 markers and -18.4 ps after its loop
   * - final, flow's extraction: setup WNS / TNS at SS, ``func``; hold at FF
     - +6.3 / 0 ps; +6.9 ps
     - -12.0 / -27.7 ps; +7.2 ps

The grid change did two things. The lengthened M5 straps came within the
corner spacing of the ports' M5 access wires, which the router could not
mend. The changed blockages also gave a new placement, whose slack was
worse from detailed placement on, with the same scripts. The build was
stopped during its views. No sign-off check ran on it.

Next: top-28's placement and wires are kept, and the edge rail is joined in
the ECO stage instead, without touching M5 (top-30).
