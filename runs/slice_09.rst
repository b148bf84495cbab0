slice-09: the first full sign-off of the slice
==============================================

The whole sign-off command ran once on the layout of slice-08. Seventeen
checks passed, among them placement, macros, grid, routing, DRC, LVS,
electrical, clocks, SDC and the timing constraints. The figures that the
layout decides were these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - setup slack at SS
     - +35.6 ps
     - 0
   * - hold slack at SS, TT and FF
     - -2.8, -6.4 and -10.5 ps
     - 0
   * - clock latency at SS
     - 215 ps
     - 250 ps
   * - clock skew
     - 14.3 ps
     - 40 ps
   * - port registers from the mean arrival
     - 8.4 ps
     - 30 ps
   * - clock slew at the registers
     - 23.2 ps
     - 60 ps at TT
   * - utilization
     - 61.3%
     - 63%
   * - router markers, DRC markers beyond the stock ones
     - 0, 0
     - 0

The checks that failed, and why:

- ``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on the
  testbench's latency run, the early-decode miss that was already listed as
  pending. No layout change touches it.
- ``equiv`` and ``rtl`` found every register's next state different from
  the synthesized netlist and the RTL, and the four scan outputs. The scan
  that the layout inserts was not declared. It is now listed under
  ``[[inserted]]``, with ``scan_en`` held at 0.
- ``parasitics``, ``power`` and ``ir`` failed on the same cause::

    fail SS: 30521 of 56408 loaded nets have no or partial parasitics
    error run: the parasitics do not fit the layout
      (net u_drain.g_hold\[6\].words\[77\]$_DFF_P_ not found)

- ``slack`` failed on hold, 57 endpoints at FF, 34 of them from a bank's
  ``old_word`` register into its own macro's ``wd_in``.

Parasitics
----------

The timer reading the sign-off command's own SPEF warned, for every
register pin, that the instance was not found::

  [WARNING STA-1648] ... instance release_prior\[8\]$_DFF_P_:SI not found.

The names that failed are those of registers, whose instance names hold
brackets that are no bus bits (``u_drain.g_hold[1].words[93]``). The layout
tool writes them into the DEF as they are, while OpenROAD keeps such names
with escaped brackets. Read from the DEF, the instance is stored unescaped,
the SPEF names it with escapes, and the two no longer meet. Nets are plain
(``_00382_``) or port bus bits and were never the problem.

The first attempt dropped synthesis's dollar suffix (``$_DFF_P_``) from the
instance names in the floorplan, on the reading that the dollar broke them.
It did not: 31,475 of 58,019 nets stayed without parasitics. A second DEF
for the sign-off command, written by the final stage with the brackets of
instance names escaped, brought that to 16. These were the nets of the
``credit_return`` ports, whose registers had by then taken the ports' own
names. The suffix is back, so the register names are those of the
synthesized netlist again.

.. list-table::
   :header-rows: 1

   * - Layout given to sign-off
     - Nets without parasitics
   * - names as the layout tool writes them
     - 30,521 of 56,408
   * - dollar suffix dropped
     - 31,475 of 58,019
   * - dollar suffix dropped, brackets escaped
     - 16 of 58,019

Hold
----

The hold misses were read on a timer that saw no wire at any register pin,
so they are not a fair measure of the layout. An ECO stage now repairs hold
and setup once more on the extracted routed database and routes the
touched nets again, ahead of fill.
