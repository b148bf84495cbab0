Layout runs
===========

Every run below went through the stages in ``flow/`` up to detailed
placement, with ideal clocks, and was timed at the SS corner (0.63 V,
100 C) in mode ``func`` with the 5% derates and the uncertainties of the
SDC. Hold is before any hold repair, except in top runs from top-17 on,
which give it at FF after the repair behind the tree. Overflow is the
global router's count of tracks short after its last round. Area is the
standard-cell area (taps included), with the utilization of cells and
macros over the core in parentheses.

Slice runs from slice-07 on and top runs from top-22 on go through detailed
routing. Their WNS and TNS are then those of the flow's own extraction of
the routed layout at SS in mode ``func``, hold is the worst of SS and FF,
overflow counts tracks over the router's real capacity, and DRC is the
router's marker count. The sign-off command's own figures are in each
run's record.

Up to top-05 the top had no synthesized netlist. Those runs used a stand-in netlist with
the top's ports, the four ``fakeram7_256x256`` macros, the two-stage reset
synchronizer and 4,871 flops, which is kept out of the repository. Their
timing says nothing about the top's design, only that the stages run, and
their figures are marked so.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - `slice-01 <slice_01.rst>`_
     - ``hcb_slice``
     - detailed placement
     - +6.3
     - 0
     - -8.3
     - 3
     - not routed
     - 9,847 (59.7%)
     - a423753
   * - `slice-02 <slice_02.rst>`_
     - ``hcb_slice``
     - detailed placement
     - -25.9
     - -41.5
     - -8.3
     - 2
     - not routed
     - 9,868 (59.8%)
     - a423753, density 0.55
   * - `slice-03 <slice_03.rst>`_
     - ``hcb_slice``
     - detailed placement
     - +7.3
     - 0
     - -8.3
     - 1
     - not routed
     - 9,358 (58.3%)
     - 025e6b6
   * - `slice-04 <slice_03.rst>`_
     - ``hcb_slice``
     - detailed placement
     - +10.0
     - 0
     - -8.3
     - 1
     - not routed
     - 9,358 (58.3%)
     - ba1bf2e
   * - `slice-05 <slice_05.rst>`_
     - ``hcb_slice``
     - detailed placement
     - +20.0
     - 0
     - -8.3
     - 3
     - not routed
     - 9,325 (58.3%)
     - 9249a0c
   * - `slice-06 <slice_05.rst>`_
     - ``hcb_slice``
     - detailed placement
     - +33.7
     - 0
     - -8.3
     - 3
     - not routed
     - 9,358 (58.3%)
     - ff6e62c
   * - `slice-07 <slice_07.rst>`_
     - ``hcb_slice``
     - final
     - +22.1
     - 0
     - +4.6
     - 0
     - 0
     - (61.4%)
     - 0bce0f9
   * - `slice-08 <slice_07.rst>`_
     - ``hcb_slice``
     - final
     - +18.6
     - 0
     - +3.3
     - 0
     - 0
     - 10,292 (61.3%)
     - e30a0b4
   * - `slice-09 <slice_09.rst>`_
     - ``hcb_slice``
     - sign-off of slice-08
     - +35.6 (sign-off)
     - 0
     - -10.5 (sign-off)
     - 0
     - 0
     - 10,292 (61.3%)
     - e30a0b4
   * - `slice-10 <slice_10.rst>`_
     - ``hcb_slice``
     - final, ECO
     - +18.5
     - 0
     - +7.3
     - 0
     - 0
     - 10,421 (61.7%)
     - e8d1058
   * - `top-01 <top_01.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -428.3 (stand-in)
     - -23,733 (stand-in)
     - -8.3
     - 198
     - not routed
     - 3,288 (78.5%)
     - a423753
   * - `top-02 <top_02.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -665.2 (stand-in)
     - -21,675 (stand-in)
     - -8.3
     - 34
     - not routed
     - 3,269 (78.5%)
     - 025e6b6
   * - `top-03 <top_02.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -902.4 (stand-in)
     - -31,149 (stand-in)
     - -8.2
     - 81
     - not routed
     - 3,294 (78.5%)
     - ba1bf2e
   * - `top-04 <top_02.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -239.0 (stand-in)
     - -29,136 (stand-in)
     - -8.1
     - 183
     - not routed
     - 3,282 (78.5%)
     - 9249a0c
   * - `top-05 <top_02.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -840.5 (stand-in)
     - -29,021 (stand-in)
     - -8.3
     - 2
     - not routed
     - 3,283 (78.5%)
     - ff6e62c
   * - `top-06 <top_06.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -718.8
     - -2,446,451
     - -8.4
     - 64,876
     - not routed
     - 26,225 (90.1%)
     - ea974cd
   * - `top-07 <top_07.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -665.4
     - -85,788
     - -8.2
     - 454
     - not routed
     - 22,082 (85.6%)
     - f094573, band 72 um (not committed)
   * - `top-08 <top_08.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -625.3
     - -68,530
     - +8.6
     - 8,079
     - not routed
     - 21,787 (movable)
     - 1682c0f, floorplan not committed
   * - `top-09 <top_09.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -900.1
     - -120,286
     - -11.2
     - not read
     - not routed
     - 21,496 (movable)
     - 1682c0f, floorplan not committed
   * - `top-10 <top_10.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -567.6
     - -126,253
     - -9.7
     - 314,915
     - not routed
     - 21,347 (movable)
     - 1682c0f, 100 um arm (not committed)
   * - `top-11 <top_11.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -467.8
     - -74,772
     - -7.4
     - 8,007
     - not routed
     - 21,564 (movable)
     - 1682c0f, floorplan not committed
   * - `top-12 <top_12.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -89.6
     - -12,160
     - -8.1
     - 12
     - not routed
     - 21,552 (83.8%)
     - bb11807, 2e01226
   * - `top-13 <top_13.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -620.8
     - -210,926
     - -8.3
     - 529,221
     - not routed
     - 21,686 (movable)
     - 2e01226 with the drain FIFO held mid-band (dropped)
   * - `top-14 <top_14.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -32.4
     - -359
     - -8.2
     - 2
     - not routed
     - 21,640 (83.8%)
     - 3d62008
   * - `top-15 <top_15.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -1.8
     - -1.8
     - -8.2
     - 1
     - not routed
     - 21,518 (83.7%)
     - 3b97d14
   * - `top-16 <top_16.rst>`_
     - ``kippen_hcb``
     - detailed placement
     - -217.2
     - -2,450
     - -8.3
     - 134
     - not routed
     - 21,767 (83.9%)
     - 3b97d14 with the skid flag held in the north strip (dropped)
   * - `top-17 <top_17.rst>`_
     - ``kippen_hcb``
     - global route
     - -115.3
     - -19,013
     - +4.7
     - 74,925
     - not routed
     - not measured
     - 6108645 on the placement of top-15
   * - `top-18 <top_18.rst>`_
     - ``kippen_hcb``
     - global route
     - -187.5
     - -46,787
     - -260.3
     - 41,953
     - not routed
     - not measured
     - band of 100 um, channel rows removed (dropped)
   * - `top-19 <top_19.rst>`_
     - ``kippen_hcb``
     - global route
     - -68.9
     - -2,497
     - +5.7
     - 40,917
     - not routed
     - not measured
     - soft blockage over the prior channel (dropped)
   * - `top-20 <top_20.rst>`_
     - ``kippen_hcb``
     - tree repair
     - -274.0
     - -252,461
     - -35.0
     - 15,873 (stopped)
     - not routed
     - not measured
     - prior write path held in a 12 um channel (dropped)
   * - `top-21 <top_21.rst>`_
     - ``kippen_hcb``
     - tree repair (stopped)
     - -919.4 (before repair)
     - 
     - 
     - 
     - not routed
     - not measured
     - channel of 20 um, die 476 x 464 um (dropped)
   * - `top-22 <top_22.rst>`_
     - ``kippen_hcb``
     - final
     - -6.6
     - -11.8
     - +6.9
     - 6,083
     - 2
     - see record
     - d000cd0
   * - `top-23 <top_23.rst>`_
     - ``kippen_hcb``
     - final
     - -5.0
     - -62.1
     - +8.0
     - 5,816
     - 0
     - see record
     - 0a89c51
   * - `top-24 <top_24.rst>`_
     - ``kippen_hcb``
     - final
     - -5.7
     - -7.5
     - +8.0
     - 5,816
     - 0
     - see record
     - 600ea08
   * - `top-25 <top_25.rst>`_
     - ``kippen_hcb``
     - final
     - +1.6
     - 0
     - +7.2
     - 5,816
     - 0
     - see record
     - 3252b23
   * - `top-26 <top_26.rst>`_
     - ``kippen_hcb``
     - final
     - +6.3
     - 0
     - +6.9
     - 5,816
     - 0
     - see record
     - 3fc8b17
   * - `top-27 <top_27.rst>`_
     - ``kippen_hcb``
     - final
     - +6.3
     - 0
     - +6.9
     - 5,816
     - 0
     - see record
     - f499d75
   * - `top-28 <top_28.rst>`_
     - ``kippen_hcb``
     - final
     - +6.3
     - 0
     - +6.9
     - 5,816
     - 0
     - see record
     - fcf46e9
   * - `top-29 <top_29.rst>`_
     - ``kippen_hcb``
     - final (stopped in its views)
     - -12.0
     - -27.7
     - +7.2
     - not kept
     - 47
     - see record
     - top-28's scripts, edge-rail stacks in the grid stage
   * - `top-30 <top_30.rst>`_
     - ``kippen_hcb``
     - final
     - +6.2
     - 0
     - +6.9
     - 5,816
     - 0
     - see record
     - e8c5cff
   * - `top-31 <top_31.rst>`_
     - ``kippen_hcb``
     - final
     - +5.8
     - 0
     - +6.9
     - 6,588
     - 0
     - see record
     - a384050
   * - `top-32 <top_33.rst>`_
     - ``kippen_hcb``
     - final
     - -55.9
     - -150.7
     - +7.6
     - log not kept
     - 0
     - see record
     - 7895648, port step of 36b208d
   * - `top-33 <top_33.rst>`_
     - ``kippen_hcb``
     - final
     - +8.0
     - 0
     - +7.3
     - 4,857
     - 0
     - see record
     - 36b208d
   * - `check-02 <check_02.rst>`_
     - both
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
     - e3f036d
   * - `check-03 <check_03.rst>`_
     - both
     - placement and final
     - 
     - 
     - 
     - 
     - 
     - 
     - fe8666e
   * - `check-04 <check_04.rst>`_
     - both
     - placement and final
     - 
     - 
     - 
     - 
     - 
     - 
     - 5ea8b71
   * - `check-05 <check_05.rst>`_
     - both
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - 26126b3
   * - `check-06 <check_06.rst>`_
     - both
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 99e185a
   * - `check-07 <check_07.rst>`_
     - both
     - final
     - 
     - 
     - 
     - 
     - 
     - 
     - a7ca1f7
   * - `check-08 <check_08.rst>`_
     - both
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - 046378f
   * - `equiv-01 <equiv_01.rst>`_
     - ``hcb_slice``
     - final
     - 
     - 
     - 
     - 
     - 
     - 
     - 13d0ffa
   * - `check-01 <check_01.rst>`_
     - ``hcb_slice``
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 025e6b6
   * - `early-01 <early_01.rst>`_
     - both
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
     - a423753, ba1bf2e, 9249a0c

The routed slice of slice-10: `hcb_slice_layout.png <hcb_slice_layout.png>`_.

Placement pictures of the latest runs: `slice-06 <hcb_slice_placement.png>`_
and `top-12 <kippen_hcb_placement.png>`_.
