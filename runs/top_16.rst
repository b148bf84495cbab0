top-16: the skid's valid flag held in the north strip
=====================================================

top-16 tried to close the one failing end of top-15 (``m_wb_tready`` to
``u_egress.wb_skid_valid``, -1.8 ps) by adding the flag to the cells held in
the north strip, next to the port. The netlist was that of top-15.

The flag also selects between the skid and the stage for every bit of
``m_wb_tdata``. Its multiplexers stayed outside the strip, so the select
now left the strip through a chain of buffers and came back to the output
registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15
     - top-16
   * - setup WNS before / after the setup repair
     - -250.2 / -2.9 ps
     - -353.9 / -11.4 ps
   * - setup WNS / TNS at SS, mode ``func``
     - -1.8 / -1.8 ps
     - -217.2 / -2,450 ps
   * - setup WNS at SS, mode ``shift``
     - +121.6 ps
     - +344.6 ps
   * - global route overflow
     - 1 track
     - 134 tracks
   * - share of the die above routing capacity
     - 7.2%
     - 9.4%

::

  Startpoint: u_egress.wb_skid_valid$_DFFE_PP_
  Endpoint: u_egress.m_wb_tdata[16]$_DFF_P_
    10   39.5   81.2  159.8  441.5 v rebuffer9947/Y (BUFx3_ASAP7_75t_SL)
     1    3.7  135.6  191.7  633.2 ^ remap24067/Y (AOI22x1_ASAP7_75t_SL)
                            -217.2   slack (VIOLATED)

The repair ended at -11.4 ps, and the paths above appeared only in the
report after detailed placement and its improvement step. Why they grew
there was not looked into. The flag was left free again, and the strip
holds what it held in top-15. The forecast of a first detailed route
gave 59,401 violations (57,512 in top-15).
