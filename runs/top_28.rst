top-28: decap cells in the top's fill
=====================================

top-28 repeats the top's fill and final stages on top-27's repaired,
routed layout, with one change (commits fcf46e9 and 8650a53): the fill
stage of the top places decap cells wherever no signal wire on M1 passes,
and fillers elsewhere, in place of fillers alone. Each gap of a row is
filled from left to right with the widest decap cell that fits
(``DECAPx10`` down to ``DECAPx1``) and keeps 36 nm from every M1 shape
of a signal net, vias onto M1 included, in the band where a decap draws
M1; where none fits, a two-site or a one-site filler goes in. Decap and
filler take the LVT flavor unless both neighbours are SLVT. The final
netlists leave decap cells out, as they leave out fill and tap cells.

Why: top-27 had about 1.37 million fill instances, nine times its other
instances. The database that the sign-off command exports from the DEF was
494 MB, and the command runs an OpenROAD job only while the memory that it
expects for it, which grows with that size, fits the machine. On top-27
its full run therefore went one OpenROAD job at a time after its DRC
check, and had not ended after 3 h 21 min (runs/top_27.rst). Decap cells
also add capacitance between the rails, which a chip team would place in
any case.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-27
     - top-28
   * - fill instances
     - 1,377,111 fillers
     - 280,554: 144,160 decaps and 136,394 fillers
   * - final DEF, the sign-off command's exported database
     - 330 MB, 494 MB
     - 232 MB, 250 MB
   * - M1 shapes of signal nets that the fill kept clear of
     - 
     - 491,437
   * - cells without fill, SLVT share (``make check-physical``)
     - 139,016, 22.7%
     - 139,016, 22.7%
   * - final netlist without fill, decap and tap cells
     - 
     - identical to top-27's
   * - setup WNS / TNS at SS, ``func``, flow's extraction
     - +6.3 / 0 ps
     - +6.3 / 0 ps
   * - hold WNS at FF, ``func``, flow's extraction
     - +6.9 ps
     - +6.9 ps
   * - setup WNS at SS, ``shift``, flow's extraction
     - +217.5 ps
     - +215.9 ps
   * - router markers
     - 0
     - 0
   * - flat timing at SS in ``func``: setup; hold at FF
     - +3.4 ps; +6.9 ps
     - +4.9 ps; +6.9 ps

The decap cells' M1 inside adds coupling to nearby wires, so the
extraction differs slightly from top-27's: ``shift`` setup fell by 1.6 ps,
and flat setup in ``func`` rose by 1.5 ps, with a different worst path.

Sign-off checks on top-28
-------------------------

Each was run with ``--only`` and its own output folder::

  PASS  grid         7 of 7 items passed, 431 s
  PASS  slack        42 of 42 items passed, 2226 s
  PASS  routing      6 of 6 items passed, 2528 s

The slack check ran its six timing sessions four at a time, where on
top-27 they had run one at a time in the full run, and gave the same worst
slacks as on top-27: setup +7.5 ps at SS, +91.0 ps at TT and +121.5 ps at
FF in ``func``, +229.8 ps at SS in ``shift``, hold +6.8 ps at FF in both
modes. A first run of grid, routing, DRC and LVS together was stopped by
the machine's out-of-memory killer after its grid check, while a CI run
and the slack check ran beside it; routing was then run alone. Its router
checker found the same raw markers strip by strip as on top-27 (313 at a
tile of 17 um, 282 at 21.3 um), and none stood at both sizes.

Full sign-off run on top-28
---------------------------

A full run (``signoff run signoff/kippen_hcb.toml -j 12 --record``) on
top-28, on the build of 82ab476, with the layout runs of top-29 and
top-30 and short checks beside it. Its OpenROAD jobs now ran side by side.
The machine's
out-of-memory killer stopped it after about 2 h 26 min, when a second full run
(on top-30) had started beside it, so it left no row in
``runs/signoff.csv``. Every check that ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 81 s
  PASS  structure    6 of 6 items passed, 142 s
  PASS  design       14 of 14 items passed, 143 s
  PASS  placement    4 of 4 items passed, 171 s
  OPEN  coverage     1 of 2 items passed, 208 s
  PASS  grid         7 of 7 items passed, 212 s
  OPEN  bench        11 of 12 items passed, 249 s
  PASS  crossings    6 of 6 items passed, 497 s
  PASS  equiv        6 of 6 items passed, 560 s
  OPEN  mutants      0 of 1 items passed, 627 s
  OPEN  gatesim      16 of 18 items passed, 945 s
  PASS  macros       11 of 11 items passed, 1066 s
  PASS  parasitics   3 of 3 items passed, 2095 s
  PASS  electrical   13 of 13 items passed, 2095 s
  PASS  slack        42 of 42 items passed, 2130 s
  PASS  corners      11 of 11 items passed, 2133 s
  PASS  power        3 of 3 items passed, 2866 s
  PASS  lvs          7 of 7 items passed, 3513 s
  FAIL  ir           1 of 2 items passed, 4503 s
          fail drop/VSS: 10.607 % (at most 2), 74.2 mV at hold24109 (273.294, 463.86)
  PASS  rtl          7 of 7 items passed, 5537 s
  PASS  routing      6 of 6 items passed, 6847 s
  PASS  drc          3 of 3 items passed, 8594 s

- The four OPEN checks fail only on the latency run (design review R24),
  as listed in ``signoff/pending``.
- DRC and LVS pass with the decap cells in the GDS.
- ``VDD`` dropped 1.24% (8.7 mV), within the limit of 2%. ``VSS`` dropped
  10.6%, on the top row's upper rail in the north arm, which had a single
  via stack (top-29 and top-30 give the diagnosis and the fix).
- Not ended: sdc, constrained, exceptions, clocks, levels and goals. The
  timing audits behind the first three had run for 1 h 50 min when the run
  was stopped.

Other checks on top-28:

- ``make check-clocks`` (with the netlist written without decaps, which is
  identical to top-27's): insertion 534.2 ps and skew 60.7 ps at SS,
  385.6 ps and 59.3 ps at FF, the slice clock pins between 250.8 and
  261.0 ps at SS.
- ``make check-flat-timing``: every item passes (setup +4.9 ps at SS in
  ``func``, +215.9 ps in ``shift``, hold +6.9 ps at FF).
- ``make check-physical``: 139,016 cells, 22.7% SLVT, outline and channel
  items as on top-27.
- A CI dry run of ``.ci/run`` on a clean clone of 8650a53 with an empty
  HOME passed 17 of 17 steps in about 51 minutes, with other runs beside
  it. Its final top DEF and netlist are identical to top-28's, and its
  equivalence step (``make equiv-top``) proved that netlist equal to the
  RTL; the netlist is also identical to top-27's.
