top-23: the prior macros 1 um apart, and the chains' outputs mended
===================================================================

top-23 is top-22 with two changes: the two prior macros of each column
stand 1 um apart (commit 3621fc9), so that the pins at their shared edge
can be reached without breaking the M4 spacing to the other macro, and the
repair stage moves only the scan output and its own buffers onto a chain's
new last flop (commit 0a89c51, see check-07).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-22
     - top-23
   * - tree: top registers, window over every sink, latest sink
     - 460.2 to 493.2, 55.4, 515.7 ps
     - 464.4 to 494.8, 52.1, 516.5 ps
   * - hold cells behind the tree, on extracted wires
     - 7,053, 1,446
     - 6,892, 1,302
   * - setup WNS / TNS at SS behind the tree
     - -73.3 / -2,849 ps
     - -85.9 / -10,975 ps
   * - setup WNS / TNS at SS after global route and its repair
     - -37.2 / -633 ps
     - -28.2 / -1,162 ps
   * - global route overflow, share of the die above what detailed
       routing can fill
     - 6,083 tracks, 2.5%
     - 5,816 tracks, 2.5%
   * - router markers after detailed route, after the repair
     - 3, 2
     - 0, 0
   * - final, flow's extraction: setup WNS / TNS at SS, hold at FF
     - -6.6 / -11.8 ps, +6.9 ps
     - -5.0 / -62.1 ps, +8.0 ps

The routing is clean. The repair on extracted wires left 13 ends short of
setup, the worst ``u_address.a_slice[12][1]`` to ``b_more`` (-5.0 ps) and
``u_crossbar.g_slice[1].tail[0]`` to ``queue_hold`` (-4.6 ps), with
``shift`` at +207.0 ps.
