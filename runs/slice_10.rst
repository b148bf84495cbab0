slice-10: the second full sign-off of the slice
===============================================

slice-10 is the layout of slice-08 with three changes: the scan that the
layout inserts is declared to the sign-off command, the command reads a
DEF whose instance names keep escaped brackets, and an ECO stage repairs
hold once more on the extracted routed database. The ECO found 6 endpoints
under its 5 ps margin at FF, added 1,611 hold buffers, and the router
cleared the 49 markers of its reroute in three iterations.

The whole sign-off command passed 23 checks. What fails is the testbench's
latency run alone, the early-decode miss of multi-beat codeblocks that is
already listed as pending::

  OPEN  bench        11 of 12 items passed
          fail run/test=latency: BENCH FAIL cycle 3172 test latency:
          early-decode latency of codeblock 40 is 21, specified 20
  ERROR coverage     run test=latency of kippen_hcb_tb does not pass
  ERROR mutants      with no mutant on, run test=latency of kippen_hcb_tb does not pass
  FAIL  gatesim      synth/test=latency, final/test=latency: fails from seed1, seed2, seed3, ones
  SIGNOFF FAIL hcb_slice (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: bench

``coverage``, ``mutants`` and ``gatesim`` fail only because they run that
same test. Every check that the layout decides passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-09 (sign-off of slice-08)
     - slice-10
     - Limit
   * - setup slack at SS
     - +35.6 ps
     - +22.5 ps
     - 0
   * - hold slack at SS, TT and FF
     - -2.8, -6.4, -10.5 ps
     - +19.4, +11.6, +6.4 ps
     - 0
   * - nets without parasitics
     - 30,521
     - 0
     - 0
   * - ``equiv``, ``rtl``
     - fail on scan
     - pass, with ``scan_en`` at 0
     -
   * - clock latency at SS
     - 215 ps
     - 219 ps
     - 250 ps
   * - clock skew
     - 14.3 ps
     - 17.8 ps
     - 40 ps
   * - port registers from the mean arrival
     - 8.4 ps
     - 9.5 ps
     - 30 ps
   * - clock slew at the registers
     - 23.2 ps
     - 32.9 ps
     - 60 ps at TT
   * - static IR drop
     - not run
     - 0.93% (6.5 mV)
     - 1.0% in the slice
   * - power, of which banks
     - not run
     - 148.8 mW, 130.0 mW
     -
   * - utilization, cell area
     - 61.3%, 10,292 um2
     - 61.7%, 10,421 um2
     - 63%
   * - router markers, DRC markers beyond the stock ones
     - 0, 0
     - 0, 0
     - 0

The slack of slice-09 was read with no wire at any register pin, which
explains why its setup looked 13 ps better. The flow's own extraction gave
+18.5 ps of setup and +7.3 ps of hold at FF on slice-10, within 4 ps and
1 ps of the sign-off command.

Static drop uses 0.93% of the 1.0% that the slice is given, with the supply
fed over all 68 M6 pin shapes and the banks at 4 mW each. It leaves little
room: a grid change or a denser placement should be checked against it.

Stage times on 8 threads, with other work on the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - floorplan to detailed placement
     - 25
     - 638
   * - clock tree
     - 7
     - 468
   * - repair behind the tree
     - 58
     - 1,921
   * - global route and repair
     - 56
     - 2,089
   * - detailed route
     - 32
     - 2,385
   * - ECO
     - 30
     - 2,520
   * - fill
     - 3
     - 577
   * - final netlist, SPEF and constraints
     - 9
     - 715

The sign-off run took 51 minutes. Its figures are recorded in
``runs/signoff.csv``.

Not checked here: flat timing of the slice inside the top, and the scan
shift simulation through the chains, which are the project's own checks.
Power and drop rest on the typical-only bank view and are estimates.

Third sign-off run on slice-10
------------------------------

The whole sign-off command ran again on the same slice-10 build, now with
the testbench and the pending list of commit 515437c
(``signoff run signoff/hcb_slice.toml -j 4 --record``, 4,436 s, beside the
top's run). Every check passed but the four that the latency run holds
open, and each of those is listed in ``signoff/pending``::

  PASS  slack        36 of 36 items passed, 1701 s
  OPEN  coverage     1 of 2 items passed, 1708 s
  PASS  power        3 of 3 items passed, 2490 s
  OPEN  bench        11 of 12 items passed, 2803 s
  OPEN  mutants      0 of 1 items passed, 2840 s
  PASS  ir           2 of 2 items passed, 2925 s
  OPEN  gatesim      16 of 18 items passed, 3140 s
  PASS  exceptions   3 of 3 items passed, 3763 s
  PASS  constrained  19 of 19 items passed, 3765 s
  PASS  clocks       10 of 10 items passed, 3765 s
  PASS  sdc          20 of 20 items passed, 3767 s
  PASS  drc          3 of 3 items passed, 4436 s
  SIGNOFF OPEN hcb_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

- Slack: setup +22.5 ps at SS in ``func``, hold +6.4 ps at FF, as in the
  second run.
- IR: ``VSS`` 0.93% (6.49 mV) at ``port_buffer4032`` at (127.089, 181.98),
  on the rail at the core's top edge; ``VDD`` 0.64%. Against 1.0% in the
  slice. Estimates, since the banks have only a typical view.
- The workload run gave 57.07 LLRs per cycle (57.03 in the second run,
  before the testbench changes of 046378f and the commits before it).
- DRC ran on 76 of the 380 windows, with no marker beyond the 10 rules
  that stock blocks break.

Its figures replace the second run's in ``runs/signoff.csv``.

The slice's edge rail
~~~~~~~~~~~~~~~~~~~~~

That worst ``VSS`` node lies on the rail at the core's top edge. The rail
has M2-M5 via stacks at 11 of the 36 strap positions of the rail one pitch
below, none east of x = 97.5 um, so its east 96.5 um are fed from one end
(counted in slice-10's final database). A probe, not kept in the flow, ran
slice-10's ECO stage again with the top's edge-rail step at its end:

- 25 via stacks joined the ``VSS`` edge rail (none was missing on ``VDD``),
  38 signal nets in the way were routed again, and the detailed router
  ended with 0 markers.
- OpenROAD's own static analysis (``analyze_power_grid``, TT views, the
  timer's default activity, 101 mW) gave ``VSS`` 0.92% before and 0.82%
  after, and ``VDD`` 0.85% in both. These are the probe's figures, not the
  sign-off command's, and rest on the banks' typical-only view.

The step is not in the slice's flow: it changes the slice's layout and
views, and with them the top's build from synthesis on.

Fourth sign-off run on slice-10
-------------------------------

The slice's RTL did not change when the top's RTL was mended for three
faults at the ports, and its rebuild from synthesis gave slice-10's layout
again: the same 40,725 synthesized and 55,414 placed cells, setup +18.5 ps
at SS and hold +7.3 ps at FF by the flow's extraction, and 0 router markers.
The whole sign-off command ran on that build with the testbench of c95da65,
which carries the new cases, and with the pending rows of gate-level
simulation keyed by the latency run's items and those of coverage and
mutants by their run item (``signoff run signoff/hcb_slice.toml -j 6
--record``, 1,388 s)::

  OPEN  coverage     1 of 2 items passed, 875 s
  OPEN  bench        11 of 12 items passed, 1063 s
  OPEN  mutants      0 of 1 items passed, 1168 s
  OPEN  gatesim      16 of 18 items passed, 1174 s
  PASS  ir           2 of 2 items passed, 1310 s
  PASS  drc          3 of 3 items passed, 1388 s
  SIGNOFF OPEN hcb_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

The open items are the latency run alone (``bench`` run/test=latency,
``coverage`` and ``mutants`` run, ``gatesim`` synth/test=latency and
final/test=latency). Every new case of the errors and prior_timing runs
passed on the RTL and on both netlists. The figures equal the third run's:
setup +22.5 ps at SS in ``func``, hold +6.4 ps at FF, IR ``VSS`` 0.93% and
``VDD`` 0.64% (estimates), 148.8 mW, the workload at 57.07 LLRs per cycle,
and DRC on 76 of 380 windows with no marker beyond the stock rules. Its row
in ``runs/signoff.csv`` is unchanged.
