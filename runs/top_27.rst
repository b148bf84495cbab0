top-27: an input buffer given back on the routed layout
=======================================================

top-27 repeated the top's stages from the repair on the routed layout,
starting from top-26's detailed routing, with one change in that stage
(commit f499d75). Before any repair, every input whose net reaches a cell
other than a buffer, a hold delay cell, an inverter or a register gets a
BUFx2 at its pin. The buffers and inverters at every port, inputs and
outputs alike, are then held by ``dont_touch`` through the repairs that
follow. Hold delay cells stay free, since the setup repair resizes those
on the prior port inputs.

Why: the sign-off run on top-26 failed its ``port_buffers`` item on
``s_prior_tvalid``, which met an AND2x2 directly. The repair behind the
tree gave that input a buffer, and the same stage's repairs took it out
again (its setup repair removed 713 buffers). Of all inputs, only
``s_prior_tvalid`` got a buffer back in top-27.

A first try held the input buffers already in the repair behind the tree.
That changed every later stage: after global routing setup was -37.7 ps
at SS on the ``s_prior_tready`` output path, against -14.0 ps in top-26,
and the repair on the routed layout ended its second round at -7.3 ps. The
try was stopped there and is not kept. A second try counted hold delay
cells as logic and gave about 500 inputs a new buffer. It was stopped at
once.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-26
     - top-27
   * - setup WNS / TNS at SS, ``func``, flow's extraction
     - +6.3 / 0 ps
     - +6.3 / 0 ps
   * - hold WNS at FF, ``func``, flow's extraction
     - +6.9 ps
     - +6.9 ps
   * - setup WNS at SS, ``shift``, flow's extraction
     - +217.6 ps
     - +217.5 ps
   * - router markers
     - 0
     - 0
   * - final cells, SLVT share (``make check-physical``)
     - 139,008, 22.7%
     - 139,016, 22.7%
   * - flat timing, setup at slow in ``func``
     - -1.2 ps, TNS -2.6 ps, 3 ends
     - -0.6 ps, TNS -1.2 ps, 2 ends
   * - flat timing, hold at fast in ``func``
     - +6.5 ps
     - +6.9 ps
   * - flat clocks at SS: latest, spread (``make check-clocks``)
     - 534.2 ps, 60.7 ps
     - 534.2 ps, 60.8 ps
   * - equivalence of the final netlist (``make equiv-top``)
     - equivalent
     - equivalent

The two flat-timing ends are ``s_prior_tdata`` bits 309 and 489 into
``u_prior_buffer.port_data``, through hold cells, as before. The repair
loop on the routed layout kept rounds 1 and 2 (+1.7 and +5.2 ps in its own
extraction).

The sign-off command's electrical check was run on top-27 alone
(``--only electrical``, 5,316 s). Its ``port_buffers`` item passes, and its
only failure was the pending row for that item, which is now removed::

  FAIL  electrical   13 of 14 items passed, 5316 s
          fail pending/port_buffers: nothing fails under the pending row
          kippen_hcb:electrical:port_buffers: remove the row

Its timing sessions give these worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Hold at FF
   * - ``func``
     - +7.5
     - +91.0
     - +6.8
   * - ``shift``
     - +229.8
     - +351.5
     - +6.8

Flat timing with the top's own port reference
---------------------------------------------

The flat session (``make check-flat-timing``) took the reference of the
top's port delays at the register nearest the mean clock arrival of every
register of both levels. The Kippen-HCB specification, section Partition
budgets, counts the top's port budgets from the mean at the top's own
registers, which is also the reference of the top's own timing, where the
slices are timing views. From 3cd01d0 the flat session takes the reference
at the top's own registers (slow: a ``u_crossbar`` entry register of slice
0's queue; fast: one of slice 1's). Rerun on the same top-27 layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - ``func``, slow
     - +3.4 ps (was -0.6 ps)
     - +19.9 ps
   * - ``func``, fast
     - +133.5 ps
     - +6.9 ps
   * - ``shift``, slow
     - +217.5 ps
     - +19.9 ps
   * - ``shift``, fast
     - +413.5 ps
     - +6.9 ps

Every item passes, and the pending row for the flat miss is removed.

Sign-off routing check on top-27
--------------------------------

``signoff run signoff/kippen_hcb.toml --only routing -j 6`` on top-27, run
alone while the full sign-off run started beside it::

  PASS  routing      6 of 6 items passed, 2589 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The router's checker ran over seven strips of the die, one after another,
2 to 3 minutes each, at a tile of 17 um and again at 21.3 um. It found 313
raw markers at 17 um and 282 at 21.3 um; none of the first stood again at
the second size, so none was a violation and the third size (13.1 um) was
not needed. The first strip of top-25 had taken 100 minutes in a full run;
the cause of that was not found.

Full sign-off run on top-27 (stopped)
-------------------------------------

``signoff run signoff/kippen_hcb.toml -j 11 --record`` ran on top-27 from
16:24 for 3 h 21 min and was stopped, so it left no record in
``runs/signoff.csv``. Checks that ended::

  PASS  lock, size, design, structure, placement, equiv
  OPEN  coverage     1 of 2 items passed, 235 s
  OPEN  bench        11 of 12 items passed, 276 s
  OPEN  mutants      0 of 1 items passed, 578 s
  OPEN  gatesim      16 of 18 items passed, 745 s
  PASS  rtl          7 of 7 items passed, 4237 s
  PASS  lvs          7 of 7 items passed, 6691 s
  PASS  electrical   13 of 13 items passed, 7487 s
  PASS  parasitics   3 of 3 items passed, 7496 s
  PASS  slack        42 of 42 items passed, 7505 s
  PASS  corners      11 of 11 items passed, 7506 s
  PASS  grid         7 of 7 items passed, 8436 s
  PASS  crossings    6 of 6 items passed, 8633 s
  PASS  drc          3 of 3 items passed, 8774 s

The four OPEN checks fail only on the latency run (design review R24), as
``signoff/pending`` lists; the top's gate-level runs pass 16 of 18, both
failures being that run on the synthesized and the final netlist. The
timing sessions of the slack check give, as worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at FF
   * - ``func``
     - +7.5
     - +91.0
     - +121.5
     - +6.8
   * - ``shift``
     - +229.8
     - +351.5
     - +419.1
     - +6.8

What did not end: routing (which passed in its own run above), macros,
power, ir, clocks, sdc, constrained, exceptions, levels and goals. After
the drc check, the run's OpenROAD jobs went one at a time: the command
holds back a job until the memory that it expects for it fits the
machine, and that expectation grows with the size of the exported
database, 494 MB here. The timing audit of mode ``func`` had run alone for
48 minutes when the run was stopped, with the audit of ``shift``, the
remaining routing strips, power and IR still waiting behind it. The fill
of top-28 is the answer to that.
