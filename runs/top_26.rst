top-26: buffers at the outputs that gates drive
===============================================

top-26 repeated the top's stages from the clock tree (top-25's stage,
unchanged) with one change in the repair behind the tree (commit 3fc8b17):
each output port that a gate drives, other than a buffer, an inverter or a
register, gets a BUFx6f of its own at its pin, held against the repairs by
``set_dont_touch``. The driver's net is renamed and the port's net keeps
the port's name.

Why: the sign-off command's electrical check on top-25 failed three
outputs driven straight from gates, ``m_wb_tvalid`` (AND2x2),
``s_llr_tready`` and ``s_prior_tready`` (AND2x4). The flow gave only inputs
a buffer of their own. These three, and only these, got one.

A first try named the new net after the port and left the driver's net
with the port's name. The netlist writer then renamed the driver's net and
joined port and net by an ``assign``, and the flat timing check's
parasitics item failed on the three drivers, whose nets the SPEF still
named by the port. That try is not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-25
     - top-26
   * - setup WNS / TNS at SS, ``func``, flow's extraction
     - +1.6 / 0 ps
     - +6.3 / 0 ps
   * - hold WNS at FF, ``func``, flow's extraction
     - +7.2 ps
     - +6.9 ps
   * - setup WNS at SS, ``shift``, flow's extraction
     - +207.2 ps
     - +217.6 ps
   * - router markers
     - 0
     - 0
   * - final cells, SLVT share (``make check-physical``)
     - 138,760, 25.0%
     - 139,008, 22.7%
   * - flat timing, setup at slow in ``func``
     - -0.9 ps, 1 end
     - -1.2 ps, TNS -2.6 ps, 3 ends
   * - flat timing, hold at fast in ``func``
     - +6.3 ps
     - +6.5 ps
   * - flat clocks at SS: latest, spread (``make check-clocks``)
     - 536.3 ps, 60.8 ps
     - 534.2 ps, 60.7 ps

The three flat-timing ends are prior port inputs, ``s_prior_tdata`` bits
309, 489 and 443 into ``u_prior_buffer.port_data``, each through hold
cells, as in top-25. The repair loop on the routed layout kept rounds 1 to
3 (+3.9, +5.2, +5.2 ps in its own extraction).

Sign-off run on top-26
----------------------

The sign-off command ran on top-26 at 12 cores (``signoff run
signoff/kippen_hcb.toml -j 12 --record``). It was stopped after 3 h 44 min to free memory,
while a timing audit of its own was running. By then the routing
check had split the layout into strips and written the first strip's
script without running it, and the IR check had analysed ``VDD`` but not
``VSS``. The run left no record in ``runs/signoff.csv``. Every other check
ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, grid, crossings, placement,
       macros, rtl, power, lvs, parasitics, slack, corners, drc
     - PASS
   * - bench, coverage, mutants, gatesim
     - OPEN, the latency run of design review R24
   * - electrical
     - OPEN, ``port_buffers`` (below)
   * - antenna
     - N/A, the kit has no antenna rules
   * - routing, ir
     - not finished

Some lines of its log::

  OPEN  electrical   12 of 13 items passed, 8545 s
          fail port_buffers: 1 ports meet logic with no buffer or pad
          between: s_prior_tvalid
  PASS  slack        42 of 42 items passed, 8566 s
  PASS  lvs          7 of 7 items passed, 7749 s
  PASS  drc          3 of 3 items passed, 11053 s
          note: the deck ran on 452 of the die's 2256 windows
          note: 373085 markers lie in 16 rules that stock blocks break
          too, and are not judged

The three outputs that failed on top-25 pass. The input ``s_prior_tvalid``
now meets an AND gate directly. Its buffer was put in by the repair behind
the tree and taken out again by the same stage's repairs (its setup repair
removed 713 buffers). top-27 mends this.

Worst slack in the command's own timing, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at TT
     - Hold at FF
   * - ``func``
     - +4.9
     - +90.0
     - +4.0
   * - ``shift``
     - +229.9
     - +351.6
     - +4.0

The IR check's session for ``VDD`` ended, and its report gives a worst
static drop of 8.59 mV, 1.23% of 0.70 V, at 163 mW in total; the session
for ``VSS`` had not started, so the check gave no verdict::

  Worstcase IR drop: 8.59e-03 V
  Percentage drop  : 1.23 %

Paths into ``fakeram7_256x256`` rest on its typical-only timing views, so
their figures are estimates. DRC markers fall only in the rules that stock
blocks break, and most of them are the supply grid's via arrays
(``V*.AUX.2``) and the cells' own spacing (``LIG.S.4-5``, ``M1.S.2``).
