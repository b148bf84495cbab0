top-31: the mended RTL, the bank macros' derate and sizing in the ECO stage
===========================================================================

top-31 is the top's layout after three mends of the top's RTL for faults
at the ports (commits 827c3ba, ingress, and 6281e72, prior buffer), the
crossbar's lane depth below 16 banks (6749f89, which leaves 16 banks as
they were) and the 10% derate of the slices' ``fakeram_256x64`` instances
in the top's constraints (3ae5acc). The slice's RTL did not change, and its
rebuild gave slice-10's layout again (setup +18.5 ps at SS and hold
+7.3 ps at FF by the flow's extraction, 0 router markers). The top was
synthesized again (101,564 cells, against 101,763 at 3b97d14) and taken
through every stage with the scripts of top-30.

First pass
----------

.. list-table::
   :header-rows: 1

   * - Stage, setup WNS / TNS at SS in ``func``
     - top-31
   * - behind the tree, before its repair
     - -39.9 / -1,797.6 ps
   * - after global route and its repair
     - +0.3 / 0 ps
   * - global route overflow
     - 6,588 tracks
   * - routed, before the ECO stage
     - -13.3 / -950.2 ps (hold at FF -1.8 ps)
   * - after the ECO stage, flow's extraction
     - +0.2 ps in the repair's own figure, 0.0 ps in the report

The repair on the routed layout ended with round 2 undone for too little
gain. The sign-off command's slack and electrical checks on that build
(``--only slack,electrical``) failed on one end::

  FAIL  slack        41 of 42 items passed, 1048 s
        fail setup/func/SS: -0.001056 ns (at least 0), s_llr_tvalid to clockgate$_589/ENA

Flat timing (``make check-flat-timing``) failed at SS in ``func`` with
-1.5 ps on three ends: the same clock gate enable, and two prior inputs to
``u_prior_buffer.port_data``. Both kinds of path are port paths:

- The prior inputs carry three or four delay cells of hold repair (about
  210 ps at SS). At FF their registers' clock arrives 68 ps after the
  port reference and at SS 58 ps before it, with the derates, so the same
  cells that hold FF with 24 ps to spare leave SS without margin. The ECO
  stage barred those cells (``*xp*`` cells are not used outside the repair
  behind the tree), so its repairs could not size them down.
- ``s_llr_tvalid`` reaches a clock gate's enable through its port buffer
  (BUFx2, 38.9 ps with 54 ps of slew), an AND, an OA21 and a buffer. The
  clock gate sits 160 ps ahead of the registers in the tree, and its
  setup is 74.6 ps. The port buffers are held against the repairs, so
  that none is removed again.

Fix (a384050): the ECO stage frees the delay cells to its repairs, and after
the repair loop it sizes delay cells (one step down) and port buffers (one
step up) on ends still short of 8 ps, one step at a time, keeping a step
only where setup gains and hold keeps its 5 ps margin. It then routes the
touched nets again. It sized 109 of 393 cells, among them
``port_buffer43876`` at ``s_llr_tvalid`` to BUFx3.

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - first pass
     - second pass
   * - setup WNS at SS, ``func``, flow's extraction
     - 0.0 ps
     - +5.8 ps
   * - hold WNS at FF, flow's extraction
     - +7.2 ps
     - +6.9 ps
   * - setup WNS at SS, ``shift``
     - +172.8 ps
     - +172.8 ps
   * - router markers
     - 0
     - 0
   * - flat timing: setup at SS in ``func``; hold at FF; ``shift`` at SS
     - -1.5 ps; +7.2 ps; +172.8 ps
     - +6.2 ps; +6.1 ps; +172.8 ps
   * - clocks across both levels: insertion and skew at SS; at FF
     - 
     - 533.9 and 68.7 ps; 391.8 and 73.9 ps

Flat timing now derates the 64 bank macros by 10%, as the slice's own
constraints do, and the top's hand-off constraints
(``kippen_hcb_func.sdc``) carry the same two lines. In ``shift`` the worst
end is the reset's recovery path through ``rst_n`` (+172.8 ps), which the
ECO stage does not touch.

Sign-off run on top-31
----------------------

The whole sign-off command ran on the build of a384050 with the slice's
fourth run on slice-10 in place (``signoff run signoff/kippen_hcb.toml -j 12
--record``, 7,437 s). A first try beside other jobs was stopped by the
machine's memory limit after about 10 minutes; the command's own process reaches
17.7 GB and its tools another 18 GB at once. The run alone::

  PASS  equiv        6 of 6 items passed, 366 s
  OPEN  gatesim      16 of 18 items passed, 624 s
  PASS  slack        42 of 42 items passed, 1530 s
  PASS  lvs          7 of 7 items passed, 1778 s
  OPEN  ir           0 of 2 items passed, 2056 s
  PASS  rtl          7 of 7 items passed, 2953 s
  PASS  routing      6 of 6 items passed, 3607 s
  PASS  drc          3 of 3 items passed, 4157 s
  PASS  exceptions   3 of 3 items passed, 7434 s
  PASS  constrained  19 of 19 items passed, 7436 s
  FAIL  clocks       9 of 10 items passed, 7436 s
          fail port_skew/func/SS/clk: 0.038857 ns (at most 0.033908), u_egress.m_wb_tuser[8]$_DFFE_PP_/CLK at 0.4985, mean 0.4597; 17 of 2627 port registers over
  PASS  sdc          20 of 20 items passed, 7437 s
  SIGNOFF FAIL kippen_hcb (not signed off): 21 passed; failed: clocks; open: bench, coverage, mutants, gatesim, ir, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - top-30 (second full run)
     - top-31
   * - setup at SS / TT / FF, ``func``
     - +7.4 / +91.0 / +121.5 ps
     - +7.7 / +90.0 / +129.5 ps
   * - hold at FF
     - +6.8 ps
     - +5.2 ps
   * - ``shift`` setup at SS
     - +229.8 ps
     - +180.7 ps
   * - IR, the command's analysis (``tool:`` rows)
     - 3.72% and 3.52%
     - 3.72% and 3.52%
   * - IR, ``make check-top-ir`` (estimates)
     - 1.70% and 1.68%
     - 1.37% and 1.56%
   * - power (slices at their own 148.8 mW)
     - 758.6 mW
     - 761.8 mW
   * - DRC beyond the stock rules, windows
     - 0, 452
     - 0, 452
   * - placed cells at the top
     - 139,016
     - 137,779

The open items other than ``clocks`` are the latency run's (design review
R24), the two IR items, whose ``tool:`` reason the run confirmed with the same
figures, ``levels`` (the slice's report says OPEN) and the goals that the
latency run does not print.

The miss in ``clocks``: the write-back stream's ``tuser`` and ``tlast``
registers get their clock 34.7 to 38.9 ps after the mean of the top's
registers at SS (459.7 ps), against 5% of the period. TT and FF pass
(33.6 and 31.1 ps). top-30's tree kept them within the limit. The tree stage
balances registers without a bound on port registers, and neither the
repairs nor the ECO stage touch the clock. It is listed in
``signoff/pending`` with its figure, and no run has yet confirmed the
verdict with it listed. The run's figures replace top-30's in
``runs/signoff.csv``.

Own checks on top-31 (a384050): ``make check-physical`` (top SLVT 29.4% of
137,779 cells, aspect 1.026:1, channel 11.9 um), ``make check-scan`` (20
chains, 101,467 flops), ``make check-xprop`` and ``check-xprop-netlist``,
``make check-flat-timing`` and ``check-clocks`` (figures above),
``make check-top-ir`` (``VDD`` 1.37%, ``VSS`` 1.56%), ``make latency-table``
and ``make check-workload-banks`` (56.130) passed. ``make equiv-top`` proved
the final netlist equal to the RTL, and ``make check-floorplan`` passed at
both levels. A fresh build of both levels in a clean clone gave the same
final netlist and summary as this build.
