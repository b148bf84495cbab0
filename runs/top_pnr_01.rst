top-pnr-01: the top's own clock tree
====================================

The top's clock tree follows the plan. The clock pin sits at the south-west
corner. A trunk of five ``BUFx16f`` buffers, spaced evenly and at most 120 um
apart, runs north along the west strip to the middle of the band and east to
the die centre. There it splits into one branch for each slice clock pin, of
equal stage count, and into the root of the top's own tree, which the tree
builder grows over the top's registers and clock gates. The prior macros hang
on that tree as ordinary sinks. The script places the trunk and branches,
finds every sink by query and measures the result.

The runs were made on the top placed from commit ea974cd's netlist (109,016
cells, 964 clock gates, 2,514 sinks on the clock net before the tree) on the
first floorplan, at SS with placement estimates. Insertion inside a slice is
read from the slice's slow timing view (190 to 233 ps from its clock pin).

What was decided
----------------

The first build gave the tree builder the root net and every gated net in one
call. It balanced each gated net on its own, so the registers behind the 964
gates came 100 ps and more after the ungated ones. The drain FIFO's gates,
each driving 512 flops spread over the band, were the latest:

::

  latest u_readout.g_fifo[8].stored[65]/CLK 773.2 ps (falling edge at 339.1)
  clkbuf_leaf_82_clock_top/Y ... u_port_gate.u_icg/GCLK ... 6 more levels

The gated nets are now built first and the root net after them, so the root
tree sees each gate's own insertion and balances it against the free
registers. The trunk stages were also spread from 60 to 120 um apart, which
cut the trunk from 8 to 5 stages, and the trunk and branch nets got a
non-default rule of twice the width and spacing ahead of the measurement, so
that the alignment sees their lower resistance.

The top's tree is then brought into the slices' window by delay buffers,
either ahead of the top's root or in all four branches. Stopping within 10 ps
of the middle of that window took four buffers per branch and put the slice
pins at 300.3 ps, over the plan's 300 ps. The bound is now 20 ps, which takes
three. The last column is the same script on the resized floorplan of commit
2e01226 (band of 80 um, die 468 x 444 um) and its netlist, 105,966 cells.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - one call
     - gated first
     - gated first, rule on the trunk
     - resized floorplan
   * - clock port to slice pins
     - 353 to 360
     - 365 to 374
     - 285 to 286
     - 279 to 280
   * - slice pins matched within
     - 7.1
     - 9.0
     - 1.1
     - 1.0
   * - slice registers
     - 550 to 599
     - 568 to 618
     - 483 to 526
     - 478 to 521
   * - top registers, first to last
     - 469 to 722
     - 567 to 605
     - 501 to 539
     - 494 to 525
   * - prior macros
     - 481 to 487
     - 579 to 583
     - 513 to 517
     - 510 to 522
   * - window over every sink (plan 100, limit 120)
     - 252.8
     - 50.4
     - 55.7
     - 46.9
   * - latest sink (plan 600, limit 646)
     - 721.9
     - 617.8
     - 538.6
     - 524.8

All figures are placement estimates with the clock wires taken as M5 and the
trunk's rule applied by the estimate. They are not measured on routed wires
here, and flat timing of the routed top with the slice's parasitics was not
run.

Hold after the tree
-------------------

On the first floorplan, repair behind the tree found 13,629 endpoints that
missed hold at a margin of 5 ps and added 26,656 hold buffers before it
reached its buffer limit, leaving -30.4 ps at FF. On that tree before repair,
at FF in mode ``func``, 8,195 endpoints missed hold: 5,876 scan inputs, 2,070
data inputs (the prior and LLR input registers among them, since the input
delays have a minimum of 0 from the mean register arrival) and the write data
pins of the prior macros. At FF the top's registers spread over 370 to 410 ps,
so a scan input fed straight from a flop on another gate's branch misses hold.

On the resized floorplan, with the margin at 0, repair found 7,914 endpoints
and closed hold with 25,050 buffers:

::

  func_ss    setup   -147.2 tns   -39113.0 hold      6.4 tns        0.0
  func_ff    setup     16.6 tns        0.0 hold      0.1 tns        0.0
  shift_ss   setup    385.8 tns        0.0 hold      6.4 tns        0.0
  shift_ff   setup    476.2 tns        0.0 hold      0.1 tns        0.0

The setup miss in ``func`` at SS lies in the top's RTL paths, as at
placement, and not in the tree. The buffer count is high, and a tree with less
spread at FF, or chains stitched within each gate's branch, would need fewer.
Neither was tried.
