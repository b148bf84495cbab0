equiv-01: slice layout netlist against its RTL
==============================================

The final netlist of the slice (stage 13_final, with scan flops, chains,
clock tree, hold buffers and repair) was compared with the slice's RTL by
``make equiv-slice``, with ``scan_en`` held at 0 and the scan outputs taken
off both designs, since the RTL ties them off and only the layout stitches
chains. Registers were left free rather than paired, because the layout's
clock gates have no partner in the reference.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - final netlist of the slice, commit 13d0ffa
     - equivalent (exit 0)
     - 38 s
   * - the same with one ``AND2x2`` turned into ``OR2x2`` by hand
     - not equivalent (exit 1), first difference at
       ``g_bank[10].u_bank.u_ram.u_macro.wd_in[28]``
     - 119 s

The check was seen to fail on the bad netlist, and the make target then
exits with status 1. The top's netlist has not been compared yet, since the
top has no final netlist.
