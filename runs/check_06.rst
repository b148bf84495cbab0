check-06: flat timing and clock tree across both levels
=======================================================

``scripts/flat_timing.tcl`` (``make check-flat-timing``) reads the final
netlists of the top and the slice, links the top with its four slices and
reads the top's parasitics and, with ``read_spef -path``, the slice's
parasitics for each slice instance. It then reads the top's constraints of
the mode with the tree built and clocks propagated, and reports setup and
hold WNS, TNS and the count of failing endpoints in modes ``func`` and
``shift`` at the slow and the fast corner. It also fails when a driver of
either level has no parasitics or only part of them, which is what a slice
SPEF whose names missed the instance path would give. Negative slack fails unless the
pending list has a row whose key (``flat-timing``, or
``flat-timing/CHECK/MODE/CORNER`` with ``*`` allowed) covers the item.

``scripts/flat_clocks.tcl`` (``make check-clocks``) loads the design the same
way and reads the arrival of the rising clock edge at every register and
memory clock pin of both levels. The latest arrival must be at most 646 ps,
and the spread of the late arrivals at most 120 ps, so that the difference of
the early and late derates does not count as skew. It fails while the clock
port drives more than 8 pins, since there is then no tree to judge. Where
the constraints set ``set_max_transition -clock_path``, the slew at every
pin of the clock nets (buffers, gates and clock pins) must be within it at
each corner and mode. The arrival at each slice clock pin is printed as
well. Each session takes about 30 s.

Results on the placed layouts
-----------------------------

No level had been routed when these scripts were written, so they were run
with ``CHECK_STAGE=placed``: the placed DEFs of the slice's first run
through routing and of top-06, with placement parasitics for both corners,
and flat timing on ideal clocks. The figures say that the scripts run. They
are not flat sign-off figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, slow
     - -719.3
     - -2,430,016
     - -8.4
     - -3,782
   * - ``func``, fast
     - -340.3
     - -44,307
     - -10.1
     - -5,189
   * - ``shift``, slow
     - -37.2
     - -68.8
     - -8.4
     - -3,782
   * - ``shift``, fast
     - +273.3
     - 0
     - -10.1
     - -5,189

The parasitics item failed in every session: 2,448 drivers had no
parasitics, among them every clock gate output and tie cell, which the
placement estimate leaves out, and 24,220 drivers of the slices were only
partly annotated by the placement parasitics.

The worst setup path in ``func`` is the top's own, from
``u_address.pass_segment[0]`` to a clock gate, as in top-06 (-718.8 ps
there). Hold is before any hold repair. In ``shift`` the two setup failures
are the recovery checks of the reset synchronizer: ``rst_n`` reaches it
through 26 buffers in 727 ps, against the bound of 678.2 ps that the reset
constraint sets in both modes. The same two checks fail in ``func``, behind
the larger misses there.

The clock check failed at every corner and mode, as it must before the
tree: the clock port drives 8,559 pins, the latest of 103,528 sinks sees the
edge 18,049 ps late at the slow corner and the late arrivals spread over
5,178 ps. The constraints set no clock-path slew limit, so that item was not
judged.

Bad inputs and missing inputs
-----------------------------

With the top's constraints copied and ``set_max_transition -clock_path 60.0
[get_clocks clk]`` added to the copy's ``clock.sdc``, the slew item failed::

  FAIL  flat-clocks/slew/func/slow 108306 of 108306 clock-tree pins over 60.0 ps, worst 28123.3 ps at ...

The placed layouts above fail flat timing on real negative slack. With no
final netlist, every session fails with ``no input at`` and the target exits
with status 2.

Not checked
-----------

No routed top exists, so neither script has run on extracted parasitics of
both levels or on a built tree at the top. The slice's first routed netlist
and its extracted parasitics were also read with the placed top. There, 2
drivers were only partly annotated and 1,177 nets of the placed top had no
parasitics (2,390 with the placed slice).
