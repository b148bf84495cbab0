top-09: the north port registers in their region
================================================

top-09 repeated top-08 with the north port registers added to their group
in the top's own global placement stage, after the scan swap: 1,061 cells
(the write-back output registers, their clock gate and read pointer, and
the prior input register with its gate). They stood in the strip above the
prior macros and in the channel between them, as planned.

The prior buffer's other registers then moved away from the arm. The row
input register (``input_data``), which writes the macros and the even-beat
register, was placed as far west as x = 118 um in the band, 130 um from
the channel where the macros take their data, and its paths to the macros
set the worst slack::

  Startpoint: u_prior_buffer.input_data[204]$_DFF_P_
  Endpoint: u_prior_buffer.g_macro[2].u_ram.u_macro
                            -900.1   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-09
   * - setup WNS before / after the setup repair
     - -428.2 / -224.0 ps
     - -525.9 / -303.2 ps
   * - setup WNS / TNS in the report, mode ``func``
     - -625.3 / -68,530 ps
     - -900.1 / -120,286 ps
   * - hold WNS before repair
     - +8.6 ps
     - -11.2 ps
   * - slack of ``rst_n`` to the synchronizer
     - +404.2 ps
     - +93.9 ps

The prior buffer holds 5,331 registers (1,943 um2 after the scan swap) and
its logic, but the north arm is filled by its macros: 78.5 of its 80 um
width, with a 12 um channel between them and a 12 um strip above them. The
band below is the crowded part of the die, and the placer spreads the
prior buffer through it. The next run widens the channel so that the prior
buffer's registers fit beside the macros.

The reset input kept its bound in both runs, though with less margin in
top-09, where its buffers took a longer way round the region. Global
routing and mode ``shift`` were not read in top-09.
