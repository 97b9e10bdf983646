place-5: stream pins at half the pitch
======================================

The own layout check wants every stream pin within the middle 90 % of the
x positions of its unit's cells: the s_axis pins over the input stage and
framer, the m_axis pins over the streamer. Route-11 missed it on 18 pins.
The placement of the committed flow (route-13, commit 4ad66d4, 8 threads)
still misses it on seven s_axis_tuser pins, which lie at the west end of the
input pin row (149.8 to 161.3 um) while the input stage and framer start at
162.46 um.

Place-5 (``FLOW_WORK=build/exp17``, 3 threads, placement only) tries the
simplest cure: the slots of flow/pins.tcl at 0.96 um instead of 1.92 um, so
that the 30 input pins take 28.8 um instead of 57.6 um west of the clock pin,
and the output pins the same x positions opposite them.

.. list-table::
   :header-rows: 1

   * - Placement
     - Input stage and framer (x, um)
     - s_axis pins outside
     - Streamer (x, um)
     - m_axis pins outside
     - Setup at SS after detailed placement
   * - route-13 (pins at 1.92 um)
     - 162.46 to 222.40
     - 7 (s_axis_tuser[2] to [8])
     - 65.20 to 207.41
     - 0
     - -78.9 ps, TNS -33,961 ps
   * - place-5 (pins at 0.96 um)
     - 167.16 to 231.90
     - 0
     - 67.64 to 180.22
     - 27 (every m_axis_tdata bit, tvalid, tuser[0] to [5])
     - -44.5 ps, TNS -7,102 ps

The input side passes, but the streamer moves 27 um west and leaves every
output pin east of its span. The streamer gathers the read data of all six
segment buffers, so its cells follow the buffers as much as the pins, and
the pin pitch alone does not hold it under its pins. The change was not
taken. A region or fence for the streamer would hold it, but the global
placer of this OpenROAD treats regions as hard fences for their members and
as blockages for other cells, and that was not tried at full size in this
session. The item stays open (signoff/pending, own:layout).
