top-10: the whole prior buffer held in a wider arm
==================================================

top-10 widened the channel between the prior macros from 12 to 32 um, and
the north arm with it from 80 to 100 um (die 488 x 444 um, strips beside
the south slices 44 um), and held every register of the prior buffer, with
the write-back output registers, in the channel and in the strip above the
macros: 5,867 cells in a region of about 5,800 um2.

Setup repair started from fewer failing ends than in top-09 (778 against
3,694) and ended at -265.1 ps with 490 ends failing. The prior macros'
write data still set the worst slack, now from registers in the strip, 130
to 170 um of wire above the macro pins that they write::

  Startpoint: u_prior_buffer.input_data[484]$_DFF_P_
  Endpoint: u_prior_buffer.g_macro[1].u_ram.u_macro
                            -567.6   slack (VIOLATED)

Global routing failed outright:

::

  [INFO GRT-9038] Overflow: 314915 tracks on 135792 gcell edges, 135792 edges short of tracks.
  [INFO GRT-9011] Tightest area (191.5, 306.7) (193.8, 308.9) um: 515% of what detailed routing can fill; 16.3% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-10
   * - setup WNS before / after the setup repair
     - -525.9 / -303.2 ps
     - -904.8 / -265.1 ps
   * - setup WNS / TNS in the report, mode ``func``
     - -900.1 / -120,286 ps
     - -567.6 / -126,253 ps
   * - hold WNS before repair
     - -11.2 ps
     - -9.7 ps
   * - global route overflow
     - not read
     - 314,915 tracks

Every wire between the prior buffer and the rest of the top (the prior
beats to the readout, the write-back data from the drain FIFO, the read
and write control) now has to leave the arm, whose only ways down to the
band are its channel and the metal above the macros, beside the north
slices' edges. Holding the whole prior buffer there is not routable. The
next run goes back to the 80 um arm and its 12 um channel, and holds only
the write-back output registers, in the strip above the macros. The
routability forecast and mode ``shift`` were not run.
