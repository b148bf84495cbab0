top-24: repair on extracted wires aimed past zero
=================================================

top-24 repeated the last stages of top-23 from its detailed route, with the
repair on extracted wires aiming 10 ps past zero instead of at zero (commit
600ea08). The top's stages took 1,376 s on eight threads from floorplan to
final, about 23 minutes.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - top-23
     - top-24
   * - setup WNS / TNS at SS, ``func``
     - -5.0 / -62.1 ps
     - -5.7 / -7.5 ps
   * - hold WNS at FF, ``func``
     - +8.0 ps
     - +8.0 ps
   * - setup WNS at SS, ``shift``
     - +207.0 ps
     - +207.0 ps
   * - router markers
     - 0
     - 0

Two ends are left short. The worst is a path of 19 cells through the
crossbar's queue logic::

  Startpoint: u_crossbar.g_slice[1].tail[0]$_DFF_P_
  Endpoint: u_crossbar.queue_hold$_DFF_P_
    50.2  758.3 v _148249_/Y (OR4x1_ASAP7_75t_SL)
    32.8  823.2 v _156673_/Y (OR4x1_ASAP7_75t_SL)
    28.7  906.5 ^ _161653_/CON (FAx1_ASAP7_75t_SL)
    52.2  958.7 ^ _161655_/Y (XOR2x2_ASAP7_75t_SL)
            -5.7   slack (VIOLATED)

The other is ``u_address.a_slice[15][1]`` to ``b_more`` (-1.8 ps). Both
are logic depth rather than wire, and the repair found no more on them.
