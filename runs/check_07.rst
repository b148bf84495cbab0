check-07: the project's own checks on the routed top
====================================================

The routed layout of top-22 gave the own checks their first final netlist,
DEF and SPEF at the top. Three things changed in the checks before the
results below.

The checks read each level's final DEF from ``14_final.def``. They named
``13_final.def``, the final stage's name before fill became a stage of its
own, and at the slice that file was left over from an older run, so the
slice's figures in check-03 (8.9% SLVT, 61.3% utilization) came from it.
On the slice's current final layout they are 8.7% and 61.69%.

The flat-timing check counted 33 drivers without parasitics at the top,
and failed on them. All 33 are unused outputs of full and half adders
(``CON`` and ``SN``) that drive no net, 25 in the top and 2 in each slice.
The check now counts drivers without loads apart and fails on any other
driver without parasitics, or one that it cannot find again by name. It
was seen to fail on a copy of the top's slow SPEF with one net taken out::

  OPEN  flat-timing/parasitics/func/slow 1 drivers with loads but without
        parasitics (u_readout.g_fifo[9].stored[260]$_DFF_P_/QN), 0 only
        partly annotated, 33 without loads

(OPEN because the pending list still covers ``flat-timing``.) On the real
SPEF it passes with 0 drivers missing and 33 without loads.

The equivalence check was run on the top's final netlist for the first
time (``make equiv-top``). The sign-off command's own ``equiv`` check and
its gate-level simulation found that one register of the routed top,
``u_crossbar.g_slice[0].pin_data_n[3][35]``, no longer matched the
synthesized netlist: every run of the testbench on that netlist saw bit 3
of lane 4 of some words wrong. The cause was the restitching of the chains
behind the tree (top-17). A chain's new last flop took over the path to
its scan output by moving the first pin on that path, and at one chain that
pin was the input of a buffer that also drove the crossbar register. The
stage now moves only the scan output itself or the buffers in front of it
that drive nothing else (commit 0a89c51). The layout of top-22 keeps the
fault, and top-23 is the first layout without it.

Results on top-22
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - physical, top
     - pass: 24.9% SLVT of 140,040 cells, aspect 1.026, plain channel
       between the south slices 11.9 um; utilization not judged (80.13%
       of the core with the macros, sized by them)
   * - physical, slice
     - pass: 8.7% SLVT of 55,414 cells, 61.69% utilization, aspect 1.066
   * - scan shift, top with its slices
     - pass: 20 chains, 101,461 flops
   * - four-state outputs after reset, final netlists
     - pass: no unknown sample
   * - flat timing, ``func`` at slow
     - setup -6.6 ps, TNS -363.6 ps over 169 ends; hold +19.9 ps
   * - flat timing, ``func`` at fast, ``shift`` at both
     - pass: setup +112.2, +152.8 and +346.6 ps; hold +4.8 ps at fast
   * - clock latency and skew across both levels
     - pass: latest 530.9 ps (limit 646), spread 60.9 ps (limit 120) at
       slow; 380.4 ps and 57.2 ps at fast

Results on top-24
-----------------

The same checks on the layout of top-24, the first without the fault above
(``make equiv-top`` proves its final netlist equivalent to the RTL with
``scan_en`` held at 0, in under two minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - physical, top
     - pass: 24.8% SLVT of 138,659 cells, aspect 1.026, plain channel
       11.9 um
   * - scan shift, top with its slices
     - pass: 20 chains, 101,461 flops
   * - four-state outputs after reset, final netlists
     - pass
   * - flat timing, ``func`` at slow
     - setup -5.7 ps, TNS -15.7 ps over 10 ends; hold +19.9 ps; 0 drivers
       with loads missing parasitics, 32 without loads
   * - flat timing, ``func`` at fast, ``shift`` at both
     - pass: setup +123.5, +13.6 and +380.0 ps; hold +6.5 ps at fast
   * - clock latency and skew across both levels
     - pass: latest 536.2 ps, spread 60.8 ps at slow; 386.0 ps and
       57.1 ps at fast; slice clock pins 253.9 to 264.1 ps at slow
