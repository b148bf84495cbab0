check-02: floorplan check on orientation, pin sides and layers
==============================================================

``scripts/check_floorplan.tcl`` had been seen to fail on keep-outs and scan
chains only (check-01). Three faults were written into a copy of the
placed ``7_detail_place.def`` of each level (slice-06 and top-06), one for
each of the other items, and the check was run on the copies:

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Fault in the copy
   * - ``hcb_slice``
     - orientation
     - ``g_bank[10]`` turned from ``N`` (R0) to ``FN`` (MY)
   * - ``hcb_slice``
     - pin sides
     - ``release_valid`` moved from the north edge to y = 0
   * - ``hcb_slice``
     - layers
     - the pin shape of ``rst_n`` moved from M5 to M7
   * - ``kippen_hcb``
     - orientation
     - ``u_slice_se`` turned from ``FN`` (MY) to ``N`` (R0)
   * - ``kippen_hcb``
     - pin sides
     - ``s_llr_tvalid`` moved from the west edge to the east edge
   * - ``kippen_hcb``
     - layers
     - the pin shape of ``s_llr_tvalid`` moved from M6 to M8

Each fault failed its own item and no other, and the check exited with
status 1 at both levels::

  PASS  keep-outs      16 macros, 0 rows or cells within 2.0 um
  FAIL  orientation    g_bank\[10\].u_bank.u_ram.u_macro MY
  FAIL  pin-sides      1 signal ports off their side release_valid
  PASS  scan-chains    4 chains of {4352 4353 4353 4353} flops against 4, ...
  FAIL  layers         flow routes to M6, limit M6, 1 signal shapes above it
  FAILED: hcb_slice floorplan check, 3 failures

  FAIL  orientation    u_slice_se R0
  FAIL  pin-sides      1 signal ports off their side s_llr_tvalid
  FAIL  layers         flow routes to M7, limit M7, 1 signal shapes above it
  FAILED: kippen_hcb floorplan check, 3 failures

The unchanged DEFs pass all six items at both levels. Every item of the
check has now been seen to fail on a bad input. The layers item was tried on
pin shapes only, since no level has routed wires yet. Its part that reads
the flow's top layer setting was not tried with a wrong setting.
