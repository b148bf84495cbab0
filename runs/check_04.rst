check-04: scan shift and reset simulations
==========================================

Two short testbenches run in the simulator in four states.

``scripts/scan_tb.sv`` (``make check-scan``) holds ``scan_en`` high and
shifts a random pattern into every ``scan_in`` at 250 MHz, from a state in
which every flop is unknown and with ``scan_in`` unknown before the first
bit. A chain's ``scan_out`` therefore stays unknown for exactly as many
cycles as the chain has flops, which gives its length. After that the output
must equal the input delayed by that length, inverted when the length is
odd, because every SDFH flop passes its bit on from QN. The check runs until
every chain has compared at least 512 bits, and the lengths must add up to
the number of scan flops in the netlists. It runs on the slice alone (4
chains) and on the top with its four slices (20 chains). The kit's cell
models are renamed at run time for the LVT and SLVT libraries, and flop
outputs get 20 ps, so that a flop behind a clock tree of zero-delay buffers
cannot take its neighbour's new bit.

``scripts/xprop_tb.sv`` (``make check-xprop``, ``make check-xprop-netlist``)
starts the top with every register unknown, holds ``rst_n`` low for the
minimum of 8 cycles and then samples ``tvalid``, ``tready``, ``tlast`` and
``tuser`` of all four streams at every falling edge for about 500 cycles.
After ``s_llr_tready`` rises it sends a status read, a codeblock header with
Qm = 3, which is rejected, and a second status read, so that both egress
streams carry packets. It fails on any unknown sample, and also when either
egress stream sent nothing, because idle outputs alone would prove little.

Results
-------

The netlists were written from the placed DEFs of the slice's first run
through routing and of top-06 (``make placed-exports``). The slice was also
checked on the netlist of that run's ``13_final`` stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - scan, slice placed
     - 4 chains of 4,352 to 4,353 flops, 17,411 in all, pass
     - 5 s
   * - scan, slice routed
     - same lengths, pass
     - 5 s
   * - scan, top with slices, placed
     - 4 chains of 8,453 to 8,454 and 16 of 4,352 to 4,353, 103,458 in all, pass
     - 30 s
   * - reset, RTL
     - ``s_llr_tready`` high 276 cycles after reset, 3 beats on ``m_dec``
       and 1 on ``m_wb``, no unknown sample, pass
     - 1 s
   * - reset, placed netlists of both levels
     - the same, pass
     - 10 s
   * - reset, routed slice in the placed top
     - the same, pass
     - 10 s

The chain lengths equal those that the floorplan check traces in the
netlist. The routed slice has its clock tree, so its scan run also shows
that a chain shifts cleanly behind the tree's buffers. The ready delay of 276 cycles is the 272 cycles of bank clearing
and the reset stages.

Bad inputs
----------

A copy of the slice netlist had the ``SI`` pin of its 5,000th scan flop tied
low. The scan check failed, with that chain 595 flops short::

  SCAN FAIL chain 1 cycle 3758: scan_out 1, expected 0
  SCAN chain 1: 3758 flops, 1107 bits compared
  SCAN FAIL chains hold 16816 flops, the netlist has 17411 scan flops

A copy of ``hcb_egress`` without the reset of ``m_wb_tuser`` made the reset
check fail from the first cycle after reset until the first write-back beat
was loaded::

  XPROP FAIL cycle 1 after reset: m_wb_tuser is xxxxxxxxxxxxxxxx
  XPROP 3 beats on m_dec, 1 on m_wb, 293 unknown samples
  ERROR: scripts/xprop_tb.sv:139: XPROP FAIL control outputs unknown after reset

The first version of the scan testbench drove ``scan_in`` low before its
pattern, so every chain read one flop short and half the bits failed.
Starting ``scan_in`` unknown fixed it. Without a netlist, both checks fail
with ``no netlist at``.

Not checked
-----------

Neither testbench runs on the routed top, which does not exist yet, nor with
timing annotation. The reset check covers one reset at its minimum length,
not resets in mid-traffic.
