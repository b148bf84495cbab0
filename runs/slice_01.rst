slice-01: first placement of the slice
======================================

The first synthesized slice (41,698 cells, 18,467 registers, 319 clock gates,
netlist hash 283081f6) was placed in the planned outline of 194 x 182 um.
The row and site grid leave a core of 193.968 x 181.98 um. The 16 banks
stand in four columns of four (``MY``, ``R0``, ``MY``, ``R0`` from west to
east) flush with the bottom of the core, which leaves a 14 um strip along the
pin edge. The 684 signal pins take 139 um of the north edge on M5, at one
pin every four tracks, from x = 53 to 192 um, with ``clk`` at the middle.

The scan swap turned every ``DFFHQN`` into ``SDFH``. It also found 118 clock
gates that synthesis had inferred with their test enable tied low and joined
them to ``scan_en``, since their flops would otherwise stop in shift. The
chains hold 4,616, 4,617, 4,617 and 4,617 flops. ``repair_design`` put 45
buffers on 43 nets, the ``scan_en`` tree among them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-01
   * - utilization (cells, taps and macros over the core)
     - 59.73% (target below 63%)
   * - setup WNS and TNS, SS, ``func``
     - +6.3 ps, 0
   * - setup WNS, SS, ``shift``
     - +1,368 ps
   * - hold WNS, before repair
     - -8.3 ps (input ports at zero delay into their registers)
   * - global route overflow
     - 3 tracks
   * - share of the die above 100% of routing capacity
     - 10.2%

The worst path runs from a bank's read slot to the commit logic::

  Startpoint: g_bank[13].u_bank.read_slot[1]$_DFFE_PP_
  Endpoint: u_commit.marker_count[83]$_DFF_P_
                                 6.3   slack (MET)

About 600 ps of it is logic, ending in a ripple of five full adders in the
marker count, so wire length moves it little either way. The tightest
gcells (121%) lie over the two central bank columns, where the only layers
that cross between the channels are M5 and M6. The router's forecast
expects the slice to route without violations.

Stage times on 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - floorplan
     - 1.5
   * - power grid
     - 1.8
   * - taps
     - 1.5
   * - scan swap
     - 2.0
   * - global placement
     - 15.7
   * - scan stitch
     - 1.4
   * - detailed placement
     - 7.4
   * - reports (both modes)
     - 6.9
   * - picture
     - 4.5
   * - abstract and two timing views
     - 9.7

Not checked: clock tree, hold repair, routing and extracted parasitics.
