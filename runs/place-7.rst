place-7: a fence for the streamer under the output pins
=======================================================

Place-5 and place-6 showed that the streamer's cells move tens of microns
whenever the pins move, because they gather the read data of all six
segment buffers. Place-7 holds them under the output pins with a fence:
place-6's pins, and an exclusive region along the south edge of the core,
40 rows high (10.8 um), from 2 um west of the westmost m_axis pin to 2 um
east of the eastmost (143.91 to 207.47 um), with the streamer's 862 cells as
its group (686 um2 of region for 314 um2 of cells). The global placer of
this OpenROAD treats such a region as a fence for its members and as a
blockage for every other cell. The script was a hook ahead of the first
global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL); 4 threads, placement only,
on route-13's synthesis.

The first two tries stopped in detailed placement with DPL-0008 (19 and 44
streamer registers outside the region): the region's east side was 12 nm
off the site grid, so cells legalised against it overhung it. With the
sides snapped to the 0.054 um sites, placement completed.

.. list-table::
   :header-rows: 1

   * - Placement
     - Input stage and framer (x, um)
     - s_axis pins outside
     - Streamer (x, um)
     - m_axis pins outside
     - Setup at SS after detailed placement
   * - route-13
     - 161.87 to 222.07
     - 7
     - 65.20 to 206.79
     - 0
     - -78.9 ps, TNS -33,961 ps
   * - place-6 (flags east of the clock pin)
     - 166.35 to 225.10
     - 0
     - 74.55 to 176.50
     - 16
     - -53.4 ps, TNS -11,346 ps
   * - place-7 (place-6 and the streamer fence)
     - 165.16 to 197.61
     - 14 (s_axis_tdata[0] to [4], every s_axis_tuser bit)
     - 146.04 to 205.44
     - 2 (m_axis_tdata[0], m_axis_tuser[10], the two ends of the row)
     - -95.9 ps, TNS -77,225 ps

The fence puts the streamer under its pins, short of the two end pins since
the check takes the middle 90 % of the cells and the fence is only 4 um
wider than the pin row. The fence also pushes the input stage and framer
west, out from under the input pins east of 197.6 um, and it costs setup:
the streamer's inputs now cross the core from the buffers to the south
edge, and the worst slack at placement fell from -53.4 to -95.9 ps, with
seven times the TNS of place-6. The change was not taken.

This is the third attempt at the own layout check's pin rule, after the
pin pitch (place-5) and the flags' side (place-6). Each moved one unit
under its pins and moved another away, and the rule stays open in
signoff/pending (own:layout). What limits it: the streamer gathers data
from all six segment buffers and the input stage sits next to it in the
same central region, so where the placer puts them depends on the whole
netlist more than on the pins; holding both would need fences for both,
at a setup cost that place-7 already shows.
