check-01: floorplan check on a database before legalization
===========================================================

``scripts/check_floorplan.tcl`` was run on the slice's
``5_global_place.def``, from before scan stitching and detailed placement,
to see it fail. It failed on the two items that this stage leaves open::

  PASS  utilization    59.72% against a target below 63.0%
  FAIL  keep-outs      16 macros, 564 rows or cells within 2.0 um
  PASS  orientation    16 macros as planned
  PASS  pin-sides      0 signal ports off their side
  FAIL  scan-chains    4 chains of {0 0 0 0} flops against 4, 18467 flops off the chains, ...
  PASS  layers         flow routes to M6, limit M6, 0 signal shapes above it
  FAILED: hcb_slice floorplan check, 2 failures

Global placement leaves cells over the macro halos until legalization, and
the chains are stitched only after it, so both failures are right. The same
check passed on the placed ``7_detail_place.def`` of slice-04 and top-03.
Orientation, pin sides and layers have not yet been seen to fail on a bad
input.
