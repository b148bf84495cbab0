slice-07 and slice-08: the first routed slice
=============================================

slice-07 took the placement of slice-06's netlist (40,725 cells, 17,411
registers, 303 clock gates) through the stages after detailed placement:
clock tree, repair in both modes at SS and FF, global route, detailed
route, fill and the final views. slice-08 is the same run with a buffer on
each input that drives logic.

Clock tree
----------

The tree starts at ``clk`` in the middle of the north edge. Three trees were
built on the same placement before the settings were fixed. Latencies are
the tree builder's estimate at SS, without derates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Latency (ps)
     - Skew (ps)
   * - LVT buffers, skew limit 30 ps
     - 1,110
     - 8
     - 267 to 279
     - 12.4
   * - SLVT buffers
     - 895
     - 8
     - 219 to 227
     - 7.6
   * - SLVT, leaf slew 50 ps, clusters of 40 pins within 40 um
     - 916
     - 5
     - 206 to 223
     - 17.2

The LVT tree missed the 250 ps insertion limit, so the tree is built of
SLVT buffers (under 1,000 cells against the SLVT allowance of 35%) with the
last settings.

The bank clock pins are taken off the clock net before the tree is built
and each gets a buffer of its own afterwards. A first version hung every
bank on the nearest leaf buffer's input net. Six of those nets lay behind
clock gates (``_18455_`` and others), which would have stopped the bank
clock whenever that register group was idle, so only nets ahead of every
clock gate are used now. Choosing the nearest of those left the banks at
141 to 258 ps against registers at 199 to 222 ps, because leaf inputs sit
at different depths. The tap is now chosen by arrival, among the points
within 30 um, and moved once more by the stage measured on the bank
buffer. The banks then arrive between 207 and 228 ps at placement.

Routing
-------

The first detailed route of slice-07 ended with 12 markers that it could
not clear, all of one kind::

  violation type: Metal Spacing
    srcs: net:_17732_ inst:g_bank\[6\].u_bank.u_ram.u_macro
    bbox = (16.6960, 42.0000) - (16.7200, 42.0480) on Layer M4

Each lay at the lowest output pin (``rd_out[0]``, one M4 track above the
macro's edge) of the upper of two banks that touched, where the wire into
the pin came too close to the bank below. The banks of a column now stand
0.48 um (ten M4 tracks) apart, which took 1.4 um from the strip along the
pin edge. The next route ended with no marker after five iterations.

Results
-------

Timing is that of the flow's own extraction, in every mode and corner of
the layout's session, after detailed routing. Insertion and skew are the
mean of early and late arrival at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-07
     - slice-08
   * - setup WNS, ``func`` SS
     - +22.1 ps
     - +18.6 ps
   * - setup WNS, ``shift`` SS
     - +1,389.7 ps
     - +1,390.0 ps
   * - hold WNS, SS and FF
     - +20.2 ps, +4.6 ps
     - +12.2 ps, +3.3 ps
   * - register arrival, min to max
     - 180.8 to 196.7 ps
     - 179.6 to 194.4 ps
   * - bank arrival
     - 183.8 to 202.1 ps
     - 182.2 to 201.1 ps
   * - port registers from the mean
     - 5.0 ps at most
     - 4.5 ps at most
   * - global route overflow
     - 3 tracks over the adjusted capacity, none over the real one
     - 6 tracks over the adjusted capacity, none over the real one
   * - router markers
     - 0
     - 0
   * - utilization after repair
     - 61.4%
     - 61.5%

Hold repair added about 7,800 buffers behind the tree and 1,600 more on the
global routes. Most of them sit on input ports, whose minimum delay of 0 ps
counts from the mean register arrival, and on scan hops between registers
of different leaves.

Stage times and peak memory of slice-08 on 8 threads, with other work on
the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - floorplan to detailed placement
     - 26
     - 636
   * - clock tree
     - 6
     - 469
   * - repair behind the tree
     - 59
     - 1,923
   * - global route and repair
     - 53
     - 2,096
   * - detailed route
     - 37
     - 2,380
   * - fill
     - 4
     - 579
   * - final netlist, SPEF and constraints
     - 13
     - 711

The whole of ``make slice-final`` after synthesis, views and GDS included,
took under 7 minutes.

Sign-off
--------

The slack and electrical checks of the sign-off command on slice-07 gave
+26.4 ps of setup and failed on hold and on the port buffers::

  fail port_buffers: 6 ports meet logic with no buffer or pad between:
    marker_valid, read_valid, release_valid, write_valid[0], write_valid[1] and 1 more
  fail hold/func/FF: -0.010891 ns (at least 0), scan_in[0] to
    g_bank[6].u_bank.old_word[14]$_DFF_P_/SI; 69 of 36309 endpoints miss

slice-08 buffers the seven inputs and passes the electrical check. Its
hold misses are the subject of slice-09.
