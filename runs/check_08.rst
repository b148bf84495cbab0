check-08: surviving mutants
===========================

The sign-off command's mutants check cannot count while the latency run
fails (design review R24), so the mutants were counted with a scratch
configuration that leaves that run out, with the default draw. On the
frozen RTL and testbench 3330b35 the top's benches caught 27 of 30 and 18
of 20 in control logic, and the slice's 29 of 30 and 19 of 20. Four
checks were added to the testbench, each seen to fail on its mutant, both
applied by hand to a copy of the RTL and in the command's mutated netlist.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Check that now fails
   * - top 101 (control), ``!head.plain`` stuck at 1 in a bank's read
       decision
     - a plain write waits behind the update two cycles ahead and is
       written after 11 cycles
     - tracker run: two plain Qm = 8 codeblocks reach all 64 banks two
       cycles apart, and every plain word must be written exactly 10
       cycles after its beat
   * - top 93 (control), the near limit of the repeat check for Qm = 6
       falls from 19 to 15
     - rows 16 to 19 apart keep open words, and the data is wrong
     - formats run: four Qm = 6 codeblocks on buffers of 1007 and 1008
   * - slice 103 (control), a bank's RAM write enable stuck at 1
     - every read also writes zero
     - bank model: after the clear at reset, a bank writes zero only to a
       row that it read one or two edges before
   * - top 5, row 7's start position 2 off for Qm = 8 past twice the
       buffer
     - wrong data for that row
     - formats run: Qm = 8, E = 3608, Ncb = 1000, k0 = 300

With testbench 046378f the same scratch configuration gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Bars
   * - top
     - 27 of 30, 18 of 20 in control
     - 28 of 30, 20 of 20 in control (897 s)
     - 26 of 30, 14 of 20
   * - slice
     - 29 of 30, 19 of 20 in control
     - 29 of 30, 20 of 20 in control (368 s)
     - 26 of 30, 14 of 20

Three mutants survive, and none of them changes behaviour that the
specification defines:

- top 19, the reset synchronizer's first stage never reset. The ports
  rise one cycle earlier after reset, still within the interface's bound
  of 8 cycles. Only a count of the synchronizer's edges would show it.
- top 26, bit 3 of a row's open-word mask stuck at 1. It matters only
  where lane 3 lies below the row's start in the held word, and that
  lane's data is then 0, so the update adds 0 and the banks see the same
  data.
- slice 25, a bit of a bank's readout stage set at reset. It gives one
  readout word on the third cycle after reset, which the drain ignores
  because no hold write is active.

The four new checks pass on the RTL in every run but the latency run,
which fails as before. The sign-off command's gate-level runs of the slice
were repeated with testbench 046378f (``--only gatesim``): every run but
the latency run passes on the synthesized and the final netlist, 16 of 18
items. Coverage and the top's gate-level runs were not repeated.
