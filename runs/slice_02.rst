slice-02: lower placement density, rejected
===========================================

In slice-01 the placer packed the channels to its target density of 0.65
and left the lowest quarter of each channel nearly empty, so the logic of
the bottom bank pairs sat above them. A target of 0.55, closer to the
average fill of the channels (about 41%), was tried on the same netlist and
commit to bring each pair's logic beside it and to ease the crowded gcells.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-01 (0.65)
     - slice-02 (0.55)
   * - setup WNS, TNS
     - +6.3 ps, 0
     - -25.9 ps, -41.5 ps
   * - overflow
     - 3 tracks
     - 2 tracks
   * - share of the die above 100%
     - 10.2%
     - 9.3%
   * - tightest gcell
     - 121% at (88.9, 50.2)
     - 121% at (110.6, 74.1)

The logic did spread into bands beside each bank pair, but congestion barely
moved, because the tightest gcells lie over the central bank columns and not
among the cells. The longer wires cost 32 ps on the commit path
(``g_bank[1].u_bank.read_slot[1]`` to ``u_commit.marker_count[11]``, two
endpoints failing). The density went back to 0.65.
