place-6: input frame flags east of the clock pin
================================================

The own layout check wants every stream pin within the middle 90 % of the
x positions of its unit's cells. On the placement of the committed flow
(route-13's, and the release's, which is the same placement) seven
s_axis_tuser pins stand at the west end of the input pin row, 149.8 to
161.3 um, while the input stage and framer start at 162.46 um (runs/
place-5.rst).

Place-6 (flow of commit 0cddbd8 with flow/pins.tcl changed, 4 threads,
placement only, on route-13's synthesis) moves the nine s_axis_tuser pins
from slots -22 to -30 west of the clock pin to slots 0.5 to 4.5 east of it,
at half the pitch (0.96 um), where the input stage and framer reach (their
span ended at 222.40 um). Reset and scan move five slots further east. The
I/Q pins and the output pins keep their slots, so every output I/Q bit stays
opposite its input bit.

.. list-table::
   :header-rows: 1

   * - Placement
     - Input stage and framer (x, um)
     - s_axis pins outside
     - Streamer (x, um)
     - m_axis pins outside
     - Setup at SS after detailed placement
   * - route-13 (flags west of the I/Q pins)
     - 161.87 to 222.07
     - 7 (s_axis_tuser[2] to [8])
     - 65.20 to 206.79
     - 0
     - -78.9 ps, TNS -33,961 ps
   * - place-6 (flags east of the clock pin)
     - 166.35 to 225.10
     - 0
     - 74.55 to 176.50
     - 16 (m_axis_tdata[0] to [15])
     - -53.4 ps, TNS -11,346 ps

Both rows are read by scripts/check_layout.tcl on the placed database
(``CHECK_ODB=.../3_place.odb``); the route-13 row is its placement, so it
differs slightly from the final-layout figures of runs/place-5.rst.

The input side passes with 4.6 um to spare at its west end. The streamer,
whose 862 cells (314 um2) gather the read data of all six segment buffers,
moved 30 um west at its east end, and the 16 lowest I/Q output bits fell
east of its span. As in place-5, a change at the pins moves the streamer by
tens of microns, so the pins alone do not hold it under its outputs. The
change was not taken; runs/place-7.rst adds a fence for the streamer.
