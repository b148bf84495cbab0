top-32 and top-33: the prior buffer's records, and the port registers' clock
============================================================================

Both runs lay out the top with the prior buffer's mend (7895648: 16 records
of timed-out codeblocks, and no time-out while all 16 are held). The slice's
RTL did not change, and slice-10 stands. The top was synthesized again
(101,234 cells, 31,958 of them registers, against 101,564 for top-31) and
taken through every stage.

top-32
------

top-32 ran the scripts of top-31 with the ECO stage's new port-register
step (``flow/kippen_hcb/port_skew.tcl``, see top-33). Its ECO stage began
at -41.5 ps at SS in ``func`` and ended at -55.9 ps (TNS -150.7 ps), with
hold +7.6 ps at FF, on five ends that all start at ``m_wb_tready`` or
``s_llr_tuser``:

.. list-table::
   :header-rows: 1

   * - End
     - Slack at SS, flow's extraction
   * - ``u_egress.u_wb_gate.u_icg`` enable
     - -55.9 ps
   * - ``clockgate$_816`` and ``clockgate$_815`` enables
     - -33.4 and -33.3 ps
   * - ``u_ingress.r0_user``
     - -7.8 ps
   * - ``clockgate$_921`` enable
     - -6.3 ps

The two inferred clock gates of the write-back ``tuser`` and ``tlast``
registers stood at (279.7, 277.3) um, 180 um south of their 9 and 8
registers at the north edge (274.8, 459.4). On top-31 they had stood about
95 um from them, which is where the 17 registers' late clock came from: the
tree bridged the distance with one BUFx12f behind each gate. Their enable comes
from ``m_wb_tready`` through an OR and an AND that also feed the write-back
data gate at the port, and on top-32 those two cells were pulled after the
gates (22.8 and 20.1 fF on their outputs). The data gate's clock arrives
145 ps ahead of the mean, since 512 registers hang below it, and its enable
setup is 82.5 ps, which leaves about 90 ps from the port to that enable.
The port-register step measured -17.5 to +25.8 ps at SS ahead of the
repairs, sized up the ten leaf buffers of the latest data registers, and
ended at +26.8 ps.

top-33
------

Mends (36b208d):

- A clock gate whose registers all belong to a placement region joins that
  region in global placement. Two gates joined the north strip.
- In the ECO stage, after the sizing of delay cells and port buffers, three
  steps on ends still short of the 8 ps aim: a DC clock gate on such an
  enable is swapped for the plain gate of like drive (enable setup 34 to
  41 ps at SS instead of 58 to 73); cells go to SLVT one at a time; and a
  register whose data ends short gets one BUFx2 ahead of its clock pin where
  its paths out keep the aim and its hold keeps 5 ps, a port register only
  with 15 ps of room under the aim of the port bound.

A variant that also moved each of 184 gates of up to 32 registers to the
centre of its registers ended its repair at -6.2 ps with the port registers
up to +21.6 ps at SS, against -0.8 ps and +8.8 ps for top-33 with the same
ECO scripts, and is not kept.

.. list-table::
   :header-rows: 1

   * - Stage, setup WNS / TNS at SS in ``func``
     - top-33
   * - behind the tree, before its repair
     - -39.5 / -1,488.7 ps
   * - after global route and its repair
     - -12.3 / -103.5 ps
   * - global route overflow
     - 4,857 tracks
   * - routed, before the ECO stage
     - -34.0 / -4,187.1 ps (hold at FF +7.3 ps)
   * - after the ECO stage's repair loop
     - -6.9 ps in the repair's own figure
   * - after the sizing (130 cells)
     - -0.8 / -1.8 ps
   * - after the gate swap (``clockgate$_921``, -0.8 to +29.8 ps) and 52
       cells to SLVT
     - -0.2 / -0.3 ps
   * - after later clocks on 8 registers (7 of the address logic and
       ``u_egress.wb_skid_valid``)
     - +8.0 / 0 ps

The three ECO passes ran on the same routed layout (11_detail_route), one
after each step was written. The port registers, measured as the sign-off
check measures them, lay between -6.6 and +17.3 ps of the mean at SS and
between -8.7 and +7.9 ps at FF after the last route; the step that pulls in
late ones had nothing to do. Hold is +7.3 ps at FF, ``shift`` +78.8 ps at
SS, and the router left no marker.

Own checks on top-33 (36b208d)
------------------------------

- ``make check-flat-timing``: setup +8.2 ps at SS in ``func``, hold
  +7.3 ps at FF, ``shift`` +78.8 ps.
- ``make check-clocks``: insertion 517.3 ps and skew 49.6 ps at SS, 371.7
  and 43.2 ps at FF.
- ``make check-top-ir``: ``VDD`` 1.03%, ``VSS`` 1.13% (estimates).
- ``make check-physical``: top SLVT 21.8% of 138,090 cells, aspect
  1.026:1, channel 11.9 um.
- ``make check-scan`` (20 chains, 101,600 flops), ``check-xprop`` and
  ``check-xprop-netlist``, ``make check-workload-banks`` (56.130) and
  ``make check-floorplan`` at both levels passed.
- ``make equiv-top`` proved the final netlist equal to the RTL.

Sign-off runs
-------------

The slice's fifth run on slice-10 (``signoff run signoff/hcb_slice.toml -j 4
--record``, 2,080 s) ended as its fourth did::

  SIGNOFF OPEN hcb_slice (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run on top-33 with ``--only slack,clocks,electrical`` passed slack
(42 of 42 items, setup +7.5 ps at SS, hold +7.2 ps at FF) and electrical (13
of 13) in 930 s, and was stopped in the constraint audits that the clock
check waits for, to start the whole run.

The whole sign-off command then ran on the build of 36b208d with the slice's
fifth run in place (``signoff run signoff/kippen_hcb.toml -j 12 --record``,
7,093 s), alone on the machine::

  PASS  equiv        6 of 6 items passed, 273 s
  OPEN  gatesim      16 of 18 items passed, 620 s
  PASS  slack        42 of 42 items passed, 1143 s
  PASS  lvs          7 of 7 items passed, 1568 s
  OPEN  ir           0 of 2 items passed, 2284 s
  PASS  rtl          7 of 7 items passed, 2942 s
  PASS  routing      6 of 6 items passed, 3679 s
  PASS  drc          3 of 3 items passed, 4354 s
  FAIL  clocks       10 of 11 items passed, 7091 s
          fail pending/port_skew/func/SS/clk: nothing fails under the pending row kippen_hcb:clocks:port_skew/func/SS/clk: remove the row
  PASS  constrained  19 of 19 items passed, 7091 s
  PASS  sdc          20 of 20 items passed, 7093 s
  SIGNOFF FAIL kippen_hcb (not signed off): 21 passed; failed: clocks; open: bench, coverage, mutants, gatesim, ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-31
     - top-33
   * - setup at SS / TT / FF, ``func``
     - +7.7 / +90.0 / +129.5 ps
     - +7.5 / +71.5 / +108.0 ps
   * - hold at FF
     - +5.2 ps
     - +7.2 ps
   * - ``shift`` setup at SS
     - +180.7 ps
     - +94.5 ps
   * - port registers against the mean at SS / TT / FF
     - 38.9 / 33.6 / 31.1 ps
     - 16.1 / 8.3 / 8.8 ps
   * - clock skew and slew (the command's figures)
     - not noted in top-31's record
     - 43.8 ps, 29.7 ps at TT
   * - IR, the command's analysis (``tool:`` rows)
     - 3.72% and 3.52%
     - 3.72% and 3.52%
   * - IR, ``make check-top-ir`` (estimates)
     - 1.37% and 1.56%
     - 1.03% and 1.13%
   * - power (slices at their own 148.8 mW)
     - 761.8 mW
     - 760.1 mW
   * - placed cells at the top
     - 137,779
     - 138,090

The setup end at SS is ``s_llr_tdata[91]`` to ``u_ingress.r0_data[91]``,
and at TT ``m_wb_tready`` to ``u_egress.wb_skid_valid``. The one failed item
is the pending row of the port-register skew: the register bound now
passes at every corner in both modes, and the command asks for the row's
removal, which follows in the same landing. No run has yet confirmed the
verdict without the row; in this run's report no other item of ``clocks``
fails. The other open items are the latency run's (design review R24),
the two IR items, whose ``tool:`` reason the run confirmed with the same
figures, ``levels`` (the slice's report says OPEN) and the goals that the
latency run does not print. The workload run gave 57.07 LLRs per cycle
again. The run's figures replace top-31's in ``runs/signoff.csv``.

A second whole run, started beside the landing checks' dry run to confirm
the verdict without the row, was stopped by the machine's memory limit in
its first half hour, as the README warns, and was not repeated.

Landing checks and determinism
------------------------------

``.ci/run`` on a clean clone of 8f2accf with an empty HOME passed all 17
steps in about 28 minutes. Its fresh build of both levels gave the same
final netlists (``hcb_slice.v``, ``kippen_hcb.v``) and the same final
summary of the top as the build that the sign-off runs above judged; the
only commit between them changes a comment of the port-skew step.
