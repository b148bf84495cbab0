top-17: chains by clock leaf and delay cells for hold
=====================================================

top-17 took the placement of top-15 (commit 3b97d14, band of 80 um, die
468 x 444 um) through the tree, repair and global route on commit 6108645.
It tested two changes to the repair behind the tree against top-pnr-02,
whose repair inserted 25,050 hold buffers.

Before the change, the tree's layout missed hold at FF on 8,974 ends. Port
budgets count from the mean register arrival, and with the 5% derates on
both clock paths each input lost about 57 ps at FF (95 ps at SS) before its
own delay:

.. list-table::
   :header-rows: 1

   * - Ends missing hold at FF
     - Count
     - Worst (ps)
     - Sum (ps)
   * - register inputs from ports
     - 1,539
     - -72.4
     - -76,398
   * - scan inputs from the previous flop of the chain
     - 6,280
     - -32.3
     - -21,892
   * - slice word inputs (``wd_in``) from top registers
     - about 1,000
     - -35.8
     - about -30 each

The chains were stitched by location before the tree, so most hops joined
two leaves of the tree. The top's own repair stage now follows each chain
from its scan input and stitches it again by clock leaf: leaves in the
snake order by their centre, and flops within a leaf by their place. The
chains keep their flops, lengths and ports, and pass 585 to 1,078 leaf
nets each. The library's delay cells (``HB1xp67`` to ``HB4xp67``) are
allowed for hold repair, because one or two of them give an input's delay
where buffers took five.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-pnr-02
     - top-17
   * - ends missing hold before hold repair
     - 7,914
     - 2,933
   * - hold buffers and delay cells inserted
     - 25,050
     - 6,786
   * - setup WNS / TNS at SS after repair
     - -147.2 / -39,113 ps
     - -115.3 / -19,013 ps
   * - hold WNS at FF after repair
     - +0.1 ps
     - +4.7 ps
   * - global route overflow (25% reduction)
     - 33,615 tracks
     - 74,925 tracks

The setup repair behind the tree was taken back by the tool, because in
full timing it ended worse than it began. The worst ends were the enables
of clock gates (``clockgate$_909/ENA``, -116.0 ps), whose clock pins come
about 80 ps before their registers once the tree is built, and
``m_wb_tready`` to ``u_egress.wb_skid_valid``.

Global route still did not close. The router reported 3,704 nets that must
cross the west half of the band for 3,199 tracks, and the tightest place
over the prior macros' channel. The fewer hold cells did not make up for a
band that placement had already filled. The layout went no further.
