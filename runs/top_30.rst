top-30: the edge rail joined in the ECO stage
=============================================

top-30 keeps top-28's placement and wires through its repair, and joins the
``VSS`` rail on the core's top edge at the end of the ECO stage (commit
e8c5cff, ``flow/kippen_hcb/edge_rail.tcl``). top-28's sign-off run had
found that rail fed from one end, with a drop of 10.6%. A fix in the grid
stage had cost router markers and slack (top-29).

The change: for each M5 strap whose via stack stands on the ``VSS`` rail
one pitch (0.54 um) below the edge, the stack's M3 pad is lengthened up to
the edge rail, which an M2-M3 via of the same kind joins. The M5 straps and
the M4 and M5 access wires of the ports on the die's top edge are not
touched. A stack would be left out where the other supply had a shape on M2
or M3 within 50 nm; none was. Signal wires within 50 nm on M2 or M3 are in
the way: their nets lose their wires and are routed again, after the
incremental global route, by the detailed router.

In the ECO stage of top-30:

- 15 via stacks joined the edge rail, and 49 signal nets were in the way,
  most of them ports of the write-back and prior streams on the top edge.
- The detailed router began with 72 markers where those nets had lost
  their wires, and ended its first pass with none.
- The stage took 347 s, against 218 s on top-27.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-28
     - top-30
   * - via stacks on the edge rail of the north arm
     - 1
     - 16
   * - setup WNS / TNS at SS, ``func``, flow's extraction
     - +6.3 / 0 ps
     - +6.2 / 0 ps
   * - hold WNS at FF, flow's extraction
     - +6.9 ps
     - +6.9 ps
   * - setup WNS at SS, ``shift``, flow's extraction
     - +215.9 ps
     - +215.9 ps
   * - router markers
     - 0
     - 0
   * - flat timing: setup at SS in ``func``; hold at FF; ``shift`` at SS
     - +4.9 ps; +6.9 ps; +215.9 ps
     - +4.8 ps; +6.9 ps; +215.9 ps
   * - clocks across both levels: insertion and skew at SS; at FF
     - 534.2 and 60.7 ps; 385.6 and 59.3 ps
     - the same
   * - final netlist without fill, decap and tap cells
     - 
     - the same cells and nets as top-28's

Flat timing and clocks are ``make check-flat-timing`` and
``make check-clocks`` on top-30's build (8a40ffb).

Sign-off runs on top-30
-----------------------

A full run (``signoff run signoff/kippen_hcb.toml -j 12 --record``) on the
build of 8a40ffb stopped when the disk filled while its
DRC check cut the layout into windows (``No space left on device``): old
sign-off outputs and CI clones had taken the cache folder. It left no row
in ``runs/signoff.csv``. Every check that had ended, the last at 37
minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 105 s
  PASS  structure    6 of 6 items passed, 171 s
  PASS  design       14 of 14 items passed, 177 s
  PASS  placement    4 of 4 items passed, 197 s
  PASS  grid         7 of 7 items passed, 297 s
  OPEN  coverage     1 of 2 items passed, 314 s
  PASS  macros       11 of 11 items passed, 335 s
  OPEN  bench        11 of 12 items passed, 354 s
  PASS  equiv        6 of 6 items passed, 561 s
  PASS  crossings    6 of 6 items passed, 610 s
  OPEN  mutants      0 of 1 items passed, 738 s
  OPEN  gatesim      16 of 18 items passed, 1068 s
  PASS  parasitics   3 of 3 items passed, 2185 s
  PASS  electrical   13 of 13 items passed, 2186 s
  PASS  slack        42 of 42 items passed, 2215 s
  PASS  corners      11 of 11 items passed, 2224 s

The four OPEN checks fail only on the latency run (design review R24), as
listed in ``signoff/pending``.

Worst slacks of that run's slack check (its timing reports), with
top-28's from its full run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup top-28 / top-30
     - hold top-28 / top-30
   * - ``func`` SS
     - +7.5 / +7.4 ps
     - +20.2 / +20.2 ps
   * - ``func`` TT
     - +91.0 / +91.0 ps
     - +11.8 / +11.8 ps
   * - ``func`` FF
     - +121.5 / +121.5 ps
     - +6.8 / +6.8 ps
   * - ``shift`` SS, TT, FF
     - +229.8, +351.5, +419.1 ps / the same
     - as in ``func``

The checks that the first run had not reached then ran on their own, on the
same build (``--only power,ir,lvs,routing,drc,sdc,constrained,exceptions,
clocks,levels,goals -j 12``), with only short probes beside it::

  PASS  lvs          7 of 7 items passed, 2010 s
  PASS  power        3 of 3 items passed, 2725 s
  PASS  ir           2 of 2 items passed, 4361 s
  PASS  routing      6 of 6 items passed, 5937 s
  PASS  drc          3 of 3 items passed, 6922 s

- IR: ``VDD`` 1.24% (8.71 mV, at ``_125385_`` at (116.289, 209.79)) and
  ``VSS`` 1.11% (7.76 mV, at ``clkbuf_0__033845_`` at (116.208, 209.52)),
  both in the west half of the band, against 2%; total power 163 mW in the
  IR sessions. On top-28 ``VSS`` had dropped 10.6% on the edge rail.
  Power and IR rest on the SRAMs' typical-only views and the slices'
  Liberty power, and are estimates. The slice's own report was not in the
  folder where the top's run reads it, so each slice counted with its
  Liberty power alone; the second full run below counts its 148.8 mW.
- LVS and the command's routing check pass with the new via stacks and
  the rerouted nets.
- DRC passes on the same 452 of 2,256 windows as on top-28, with no
  marker beyond the 16 rules that stock blocks break.
- sdc, constrained, exceptions, clocks, levels and goals had not ended
  after 1 h 56 min, when the run was stopped to free the machine for a CI
  run. Their two timing audits were still in their first pass over the
  port groups (1,901 of about 2,142 in ``func``), which they repeat after
  the exceptions. They have not ended on any top layout.

Full sign-off run on top-30
---------------------------

The whole sign-off command then ran once on top-30
(``signoff run signoff/kippen_hcb.toml -j 12 --record``, commit 515437c,
whose ECO stage gives the same database as 8a40ffb's), alone for its first
2 h 15 min and then beside the slice's own run. It ended after 4 h 0 min,
the first full run to end on the top::

  PASS  grid         7 of 7 items passed, 197 s
  OPEN  coverage     1 of 2 items passed, 210 s
  OPEN  bench        11 of 12 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 505 s
  OPEN  mutants      0 of 1 items passed, 623 s
  OPEN  gatesim      16 of 18 items passed, 895 s
  PASS  macros       11 of 11 items passed, 947 s
  PASS  slack        42 of 42 items passed, 1632 s
  PASS  ir           2 of 2 items passed, 2809 s
  PASS  lvs          7 of 7 items passed, 3414 s
  PASS  rtl          7 of 7 items passed, 5076 s
  PASS  routing      6 of 6 items passed, 6026 s
  PASS  drc          3 of 3 items passed, 8364 s
  PASS  exceptions   3 of 3 items passed, 14399 s
  PASS  constrained  19 of 19 items passed, 14402 s
  PASS  clocks       10 of 10 items passed, 14403 s
  PASS  sdc          20 of 20 items passed, 14405 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail hcb_slice: no run of its own has judged this GDS
  ERROR goals        0 of 4 items passed, 0 s
  SIGNOFF FAIL kippen_hcb (not signed off): 23 passed; failed: levels, goals;
    open: bench, coverage, mutants, gatesim

The other checks (lock, size, structure, design, placement, crossings,
parasitics, electrical, power, corners) passed as well.

- levels failed because the slice's own run had been given an output
  folder of its own, so no report stood at ``build/signoff/hcb_slice``,
  where the check reads it, and where ``make signoff`` writes it. Once that
  run's folder was moved there, ``--only levels,goals`` gave
  ``OPEN levels``: the slice's report says OPEN, for the latency run.
- goals failed on two figures that the latency run prints only when it
  passes, the largest write latency and its spread, which had no pending
  row. Both are now listed; the run's per-bank lines give 10 on every
  bank. The same ``--only levels,goals`` run gave ``OPEN goals``.
- The two constraint audits, one per mode, started after the slack check
  and ended about 3 h 30 min later; their first pass over the 2,142 ports
  took about 1 h 50 min.
- Slack: setup +7.4 ps at SS in ``func`` (``s_prior_tdata[309]`` to the
  prior buffer's port register), +91.0 ps at TT and +121.5 ps at FF; hold
  +6.8 ps at FF (``u_crossbar`` queue entries); ``shift`` +229.8 ps at SS
  (its timing report), as in the first run.
- Clocks: port registers within 28.9 ps of the mean arrival at SS in
  ``func`` (limit 33.9 ps), clock-pin slew 31.5 ps at TT.
- IR ``VDD`` 1.24% and ``VSS`` 1.11%, total power 163.5 mW on the
  workload at TT, estimates as above, with each slice at its Liberty power
  alone, for the same reason as levels failed.
- Its figures are the top's rows in ``runs/signoff.csv``.

Second full sign-off run on top-30
----------------------------------

The whole command ran again on the same build (``signoff run
signoff/kippen_hcb.toml -j 12 --record``, commit c4eab2d, nothing rebuilt),
alone on the machine but for short probes and the own IR check below, with
the slice's report in place at ``build/signoff/hcb_slice``::

  OPEN  coverage     1 of 2 items passed, 236 s
  OPEN  bench        11 of 12 items passed, 275 s
  OPEN  mutants      0 of 1 items passed, 650 s
  OPEN  gatesim      16 of 18 items passed, 951 s
  PASS  slack        42 of 42 items passed, 1895 s
  PASS  power        3 of 3 items passed, 2867 s
  PASS  lvs          7 of 7 items passed, 3635 s
  FAIL  ir           0 of 2 items passed, 4545 s
          fail drop/VDD: 3.7176 % (at most 2), 26 mV at u_slice_sw (68.556, 122.064)
          fail drop/VSS: 3.5161 % (at most 2), 24.6 mV at u_slice_sw (75.443, 107.933)
  PASS  drc          3 of 3 items passed, 7542 s
  PASS  exceptions   3 of 3 items passed, 13501 s
  PASS  sdc          20 of 20 items passed, 13507 s
  PASS  routing      6 of 6 items passed, 14910 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        0 of 4 items passed, 0 s
  SIGNOFF FAIL kippen_hcb (not signed off): 22 passed; failed: ir; open:
    bench, coverage, mutants, gatesim, levels, goals

The other checks (lock, size, structure, design, placement, grid, equiv,
crossings, macros, parasitics, electrical, corners, rtl, clocks and
constrained) passed as well. levels and goals are now open, as listed.
The run took 14,910 s.
Slack is unchanged (setup +7.4 ps at SS, hold +6.8 ps at FF).

The IR check failed for the first time on top-30. This run is the first to
count each slice with the 148.8 mW of its own run (``note: each hcb_slice
counts with the 148.8 mW of its own run``), and the total power rose from
163.5 to 758.6 mW. The earlier IR passes counted each slice at its Liberty
power alone.

The cause lies in how the analysis feeds a hardened block. A probe in
OpenROAD wrote the grid of ``VDD`` as a SPICE netlist (``write_pg_spice``)
for the same layout with only the slices' power. It reproduced 3.71%. Each
slice's current enters at one node, which is joined by 1 milliohm to 108
grid nodes: the centre of each of the slice's 34 ``VDD`` M6 pin straps, the
centre of the 32 nm piece that the abstract gives at each strap's end, and
20 M1 and 20 M2 pieces at its west edge. The straps are 194 um long and
carry the top's M7 vias every 10.8 um, so the current runs along 3.3 to 7.3
um of strap to the nearest via. That M6 segment alone drops 13 to 19 mV of
the 26 mV. The slice's own run takes the same straps whole as its ideal
supply, so the two levels do not add up to the real drop.

``make check-top-ir`` stands in for the two items, which are listed with a
``tool:`` reason. It runs OpenROAD's static analysis on the top's final
layout with the slice's ``VDD`` and ``VSS`` straps cut into 1.08 um pieces,
which lets each slice's current enter along its straps. Layer resistance
comes from the platform's per-um figures at minimum width, with M8 and M9
at M7's value. The slices count 148.8 mW each (their own run), the prior
macros 9 mW each, and the cells what the timing views give at the default
activity (746 mW in all, against the command's 758.6 mW). Each run took
16 to 19 minutes on 2 threads:

.. list-table::
   :header-rows: 1

   * - Slice pins
     - ``VDD``
     - ``VSS``
     - Verdict
   * - whole straps (``SLICE_PIN_PIECE=0``)
     - 3.72% at ``u_slice_sw``
     - 3.51% at ``u_slice_sw``
     - FAIL
   * - 1.08 um pieces
     - 1.70% (11.9 mV) at ``_156828_`` (73.764, 273.51)
     - 1.68% (11.8 mV) at ``_148710_`` (73.602, 273.78)
     - PASS

With whole straps the check gives the command's figures, so its power and
resistance are close to the command's. With the pieces, the worst node
lies in the band between the two west slices, and with the slice's own
0.93% the two levels add up to 2.63% of the 3% of the requirements. All of
these figures rest on the SRAMs' typical-only views and are estimates.

With the two IR items listed, ``--only ir -j 4`` on the same build ran
beside a CI dry run and ended in 2,566 s::

  OPEN  ir           0 of 2 items passed, 2566 s
  SIGNOFF PARTIAL kippen_hcb (not signed off): 0 passed; open: ir

No full run has been made since the rows were added, so no full run on the
top has yet ended OPEN.
