check-03: physical targets on the placed and routed layouts
===========================================================

``scripts/check_physical.tcl`` (``make check-physical``) reads a level's DEF
and judges the targets of the requirements that the sign-off command does
not measure: the share of SLVT cells (at most 35% of the logic cells, taps,
fill and decap left out), the slice's utilization (at most 63%, fill and
decap left out), the outline's aspect ratio (at most 1.3:1) and the plain
channels between slices (at most 12 um). A gap between two slices side by
side is a plain channel unless a macro stands in it. The north arm holds the
prior buffer, so it is not one, and the band between the south and north
rows is the top's own logic region.

Results
-------

The slice was checked on the placed and the final DEF of its first run
through routing, and the top on the placed DEF of top-06.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice, placed
     - Slice, routed
     - Top, placed
   * - SLVT share
     - 6.8% of 43,408
     - 6.3% of 53,728
     - 26.0% of 155,687
   * - utilization
     - 58.33%
     - 61.05%
     - not judged (90.05%, set by the macros)
   * - aspect
     - 1.066:1
     - 1.066:1
     - 1.104:1
   * - plain channels
     - none at this level
     - none at this level
     - ``u_slice_sw`` to ``u_slice_se`` 11.9 um

Every item passed. The first run on the routed slice read 95.43%
utilization, because the fill cells were counted. Fill and decap are now
left out, as in the sign-off command's own figure, and the same DEF reads
61.05%. The floorplan check had the same fault and the same fix, and then
passed all six items on the routed slice, the layers item for the first time
on routed wires.

Bad inputs
----------

Two copies of the placed DEFs of slice-06 and top-06 were edited. In the
slice's copy every LVT cell became SLVT, the die was stretched to 194 x 260
um and the rows above y = 91 um were removed. In the top's copy
``u_slice_se`` was moved 10 um east. The check failed on each fault and
exited with status 1::

  FAIL  vt-mix         100.0% SLVT of 43546 cells (LVT 0, RVT 0), limit 35%
  FAIL  utilization    144.20% of the core, limit 63.0%
  FAIL  aspect         194.0 x 260.0 um, 1.340:1, limit 1.3:1
  N/A   channels       no partitions at this level
  FAILED: hcb_slice physical check, 3 failures

  FAIL  channels       1 plain, limit 12.0 um: u_slice_sw to u_slice_se 21.9 um; ...
  FAILED: kippen_hcb physical check, 1 failures

Without a final layout the check fails with ``no layout at``, since no level
has been routed through ``13_final`` at the top yet.
