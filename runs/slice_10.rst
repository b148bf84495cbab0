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
