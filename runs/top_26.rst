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

The sign-off command has not been run on top-26.
