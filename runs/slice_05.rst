slice-05 and slice-06: even banks to one channel, odd banks to the other
========================================================================

The placements up to slice-04 put every bank's registers in a channel, but
for the two central columns it was the wrong one. A count of the bank
registers of slice-04 by the channel they sit in showed it:

.. list-table::
   :header-rows: 1

   * - Banks
     - Their pins face
     - Their registers sat in
   * - 0, 2, 4, 6 (column 1)
     - channel A
     - channel A
   * - 1, 3, 5, 7 (column 2)
     - channel A
     - channel B, centroid x = 121 to 131 um
   * - 8, 10, 12, 14 (column 3)
     - channel B
     - channel A, centroid x = 53 to 69 um
   * - 9, 11, 13, 15 (column 4)
     - channel B
     - channel B

The even banks hold word 0 of every pair and share its write and read
paths, and the odd banks word 1, so the placer gathered each parity in one
channel whatever the pins said. Every pin net of the central columns then
crossed the central macros, where only M5 and M6 run between the channels,
and those gcells were the tightest.

The floorplan now puts the even banks in columns 1 and 2, facing channel A,
and the odd banks in columns 3 and 4, facing channel B. The two banks of a
pair still stand at the same height, on either side of the central columns.
Orientations are unchanged (``MY``, ``R0``, ``MY``, ``R0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-04
     - slice-05
   * - setup WNS, TNS
     - +10.0 ps, 0
     - +20.0 ps, 0
   * - worst endpoint
     - ``g_bank[3].u_bank.u_ram.u_macro``
     - ``u_commit.marker_count[35]``
   * - share of the die above 100%
     - 11.4%
     - 2.6%
   * - tightest gcell
     - 122%
     - 120%, (85.5, 95.8)
   * - overflow
     - 1 track
     - 3 tracks
   * - cell area, utilization
     - 9,358 um2, 58.34%
     - 9,325 um2, 58.25%
   * - hold TNS, before repair
     - -1,092 ps
     - -818 ps

Every bank's registers now lie in the channel in front of its pins, between
79% and 100% of them at the bank's own height, except for the bottom row
(banks 6, 7, 14 and 15, 30% to 47%), whose logic is drawn up towards the
pins. ``make check-floorplan-slice`` passed. The views of this run are the
ones the top now uses (top-04).

slice-06 placed the slice of RTL commit 5a6aa78 (40,725 cells, 17,411
registers, netlist hash 36c058f8) on the same floorplan. Its worst path is
a bank's read-modify-write data into the macro, at +33.7 ps::

  Startpoint: g_bank[3].u_bank.old_word[24]$_DFF_P_
  Endpoint: g_bank[3].u_bank.u_ram.u_macro
                                33.7   slack (MET)

Utilization is 58.34%, 2.1% of the die lies above routing capacity, the
global route ends 3 tracks short and the forecast expects no violations.
``scan_en`` reaches its 17,714 pins through 323 buffers, none driving more
than 68 loads. The check passed.
