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
