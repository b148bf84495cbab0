slice-03 and slice-04: new netlist, chains that end at the pin edge
===================================================================

slice-03 placed the next synthesized slice (40,292 cells, 17,411 registers,
303 clock gates, netlist hash 56f8138d). Utilization fell to 58.34%, and the
worst path was a scan output, not logic::

  Startpoint: g_bank[9].u_bank.g_entry[7].entry[35]$_DFF_P_
  Endpoint: scan_out[2] (output port clocked by clk)
                                 7.3   slack (MET)

The stitch had cut all chains from one run of bands from south to north, so
only the last chain ended near the pins, and the last flop of chain 2 drove
``scan_out[2]`` from mid-die within the slice's 40% output budget. From
slice-04 on, each chain takes its own strip of the flops by x and runs
through it from the far side towards the edge with the scan ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-03
     - slice-04
   * - setup WNS, TNS
     - +7.3 ps, 0
     - +10.0 ps, 0
   * - worst endpoint
     - ``scan_out[2]``
     - ``g_bank[3].u_bank.u_ram.u_macro`` (write data from ``old_word``)
   * - hold WNS, before repair
     - -8.3 ps
     - -8.3 ps
   * - overflow
     - 1 track
     - 1 track
   * - share of the die above 100%
     - 11.5%
     - 11.4%
   * - chains
     - 4,352, 4,353, 4,353, 4,353
     - 4,352, 4,353, 4,353, 4,353
   * - utilization
     - 58.34%
     - 58.34%

The scan ports still sit at the west end of the pin row (x = 53 to 56 um),
so the chains in the eastern strips end near the pin edge but up to 130 um
from their port. ``make check-floorplan-slice`` passed on slice-04.
