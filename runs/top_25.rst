top-25: repair loop on the routed top
=====================================

top-25 repeated the top's stages from its detailed route (top-24's stage,
unchanged) with a new repair stage on the routed layout (commit 3252b23).
The stage first makes the same round as in top-24, hold and setup on
extracted wires with incremental routing, now at a price of period of 20
(``set_opt_config -area_per_period``). It then runs the router-aware repair
loop (``repair_routed_timing``: up to six rounds, aiming 8 ps past zero),
which routes and extracts again after each round and takes back a round
that loses. The stage took 407 s on eight threads, against 134 s in top-24.

Why: in top-24 the repair on extracted wires stopped on price, with
39,024 um2 free (its message RSZ-9933), and rerouting the touched nets then
moved the two last ends by a few ps.

Two trials on top-24's layout, four threads each, decided the stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - setup WNS / TNS at SS, ``func``
     - hold WNS at FF
   * - A: top-24's repair round at a price of period of 20
     - top-24's detailed route
     - -4.3 / -6.3 ps
     - +7.6 ps
   * - B: repair loop, three rounds, 5 ps aim
     - top-24's repaired and routed layout
     - +0.1 / 0 ps
     - +7.4 ps

Both figures are the flow's full extraction after the trial. top-25 joins
the two in one stage.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - top-24
     - top-25
   * - setup WNS / TNS at SS, ``func``
     - -5.7 / -7.5 ps
     - +1.6 / 0 ps
   * - hold WNS at FF, ``func``
     - +8.0 ps
     - +7.2 ps
   * - setup WNS at SS / FF, ``shift``
     - +207.0 / +380.0 ps
     - +207.2 / +380.2 ps
   * - register clock arrivals at SS, min / mean / max
     - 
     - 382.3 / 401.0 / 435.7 ps
   * - router markers
     - 0
     - 0

In the loop, rounds 1 and 3 were kept (-1.5 ps, then +1.6 ps); round 2
lost 8.7 ps in rerouting and was taken back, rounds 4 and 5 gained too
little, and its try at new ways for late nets was taken back because it
cost hold. The worst end is still ``u_address.b_more``.

The sign-off command's figures for this layout are in the project's
README and in ``signoff.csv``.

Sign-off on top-25
------------------

``signoff run signoff/kippen_hcb.toml -j 8 --record`` on top-25 (commit
a5cd273, with the address, ingress and crossbar units listed as retimed)
was stopped after about four and a half hours, while its DRC windows were
still being judged and before its routing, IR and LVS checks had ended.
It therefore wrote no record to ``signoff.csv`` and gave no verdict. The
checks that ended, in the order the run printed them::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  OPEN  coverage     1 of 2 items passed   (the latency run)
  OPEN  bench        11 of 12 items passed (the latency run)
  PASS  equiv        6 of 6 items passed
  OPEN  mutants      0 of 1 items passed   (the latency run)
  OPEN  gatesim      16 of 18 items passed (the latency run)
  PASS  rtl          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between:
        m_wb_tvalid, s_llr_tready, s_prior_tready
  FAIL  slack        42 of 43 items passed
        fail pending/setup/func/SS: nothing fails under the pending row
        kippen_hcb:slack:setup/func/SS: remove the row
  PASS  corners      11 of 11 items passed
  PASS  power        3 of 3 items passed
  PASS  macros       11 of 11 items passed

The slack check's one failure is the pending row of top-24's miss, which
was removed after the run had read the list. Its timing sessions gave, as
worst slacks in their reports: setup +4.6 ps at SS and hold +3.1 ps at FF
in ``func``; setup +217.7 ps at SS and hold +3.1 ps at FF in ``shift``.
The electrical failure led to top-26.
