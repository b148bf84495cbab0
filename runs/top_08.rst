top-08: setup repair at placement, and a fence that lost its cells
==================================================================

top-08 kept the netlist of top-07, with the scan ports' setup judged in
mode ``shift`` alone (commit 1682c0f), and changed the floorplan and the
top's placement stage:

- the band grew from 72 to 80 um (die 468 x 444 um);
- the channel between the south slices got a placement blockage, soft
  because its rows keep their tap cells (a hard one failed the placement
  check on 1,350 fixed taps);
- the write-back output registers, their clock gate, the prior input
  register and its gate were to be held in a region above the prior macros
  and in the channel between them;
- the top's own placement stage repairs setup after the slew repair and
  before legalization.

Setup repair took the worst slack from -428.2 ps to -224.0 ps and the
failing ends from 3,715 to 1,290, for 3,437 buffers added, 6,428 taken out
and 28,125 cells resized::

    Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol  | Worst
       0 |       0 |       0 |        0 | ... | -428.164 |  -193341.8 |   3715 | u_readout.context_snapshot[11]$_DFFE_PP_/D
   final |    6428 |   28125 |     3437 | ... | -223.968 |   -50100.1 |   1290 | u_address.b_more$_DFFE_PP_/D

The region held only the two clock gates. The scan swap replaces every flop
by a new instance after the floorplan, so the registers that the floorplan
had put in the group were gone from it, and the placer drew the prior input
registers into the band east of the arm (x = 283 to 360 um). There their
paths to the prior macros and their long QN nets set the reported worst
slack::

  Startpoint: u_prior_buffer.input_data[244]$_DFF_P_
  Endpoint: u_prior_buffer.g_macro[0].u_ram.u_macro
                            -625.3   slack (VIOLATED)

Global routing overflowed by 8,079 tracks, with 11.6% of the die above
capacity and the tightest spot at the north edge beside the north-east
slice (277% at x = 274 um, y = 441 um), where the 1,055 north pins met
registers that stood in the band. Hold before repair was +8.6 ps. The
routability forecast and mode ``shift`` were not run, because the next run
was started as soon as the fault was found.

The region's registers now join its group in the top's own global placement
stage, after the scan swap.
