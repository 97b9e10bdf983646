place-8: the input stage and framer in a region under the s_axis pins
=====================================================================

Revision 2.0's fourth attempt at the own layout check's pin rule (the middle
90 % of a unit's cells, by x, must cover every pin of its stream). The three
earlier attempts moved pins (place-5, place-6) or fenced the streamer
(place-7). This one holds the input stage and framer (``u_input``,
``u_framer``: 606 cells, 220.1 um2) in an exclusive region that spans the
s_axis pin row (149.76 to 205.44 um) with 9.72 um on each side, 10 rows
below the north edge, and only as tall as the cells need at a given fill
(``flow/pin_regions.tcl``, a hook ahead of global placement; the region is
removed after detailed placement). The streamer is free, as in route-15.

Each run is ``make place`` on a clean clone at the Makefile's thread count
(8), on revision 2.0's RTL (commit 0c1411f) with the spare groups and scan
stitching of ``flow/global_place_post.tcl``. Setup is read twice after
detailed placement: the flow's own report (``3_detailed_place.rpt``), whose
worst paths end on the scan-enable pins that the clock tree stage buffers
later, and ``scripts/place_slack.tcl``, the functional mode at SS with
``scan_en`` held low as sign-off holds it. Pins are judged by
``scripts/check_layout.tcl`` on ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Input stage and framer (x, um)
     - s_axis pins outside
     - Streamer (x, um)
     - m_axis pins outside
     - Setup, func at SS (WNS, TNS)
     - Setup, flow report (WNS, TNS)
   * - place-8x (0d42799)
     - 25 rows at a fill of 45 %
     - 148.58 to 204.90
     - 1 (``s_axis_tdata[0]``, 205.44)
     - 112.13 to 204.79
     - 1 (``m_axis_tdata[0]``)
     - +34.5 ps, 0
     - -197.3 ps, -588,705 ps
   * - place-8x3 (0d42799, ``PIN_REGION_FILL=0.60``)
     - 19 rows at a fill of 60 %
     - 143.45 to 210.68
     - 0
     - 116.67 to 201.45
     - 3 (``m_axis_tdata[0]`` to ``[2]``)
     - +48.4 ps, 0
     - -183.8 ps, -207,516 ps
   * - place-8v (068e4dd, ``INPUT_REGION=0``)
     - none
     - 156.36 to 244.16
     - 4 (``s_axis_tuser[5]`` to ``[8]``)
     - 70.33 to 183.30
     - 12 (``m_axis_tdata[0]`` to ``[11]``)
     - +10.6 ps, 0
     - -82.7 ps, -126,286 ps

At a fill of 45 % the region has 25 rows, and the cells gather under the
middle of the pin row: the east-most pin, ``s_axis_tdata[0]`` at 205.44 um,
lies 0.54 um east of the span. At 60 % the region has 19 rows, the cells
spread over its width, and every s_axis pin lies over them. The region costs
no setup at placement: the functional worst slack is in the phase-track ring
(``u_engines.u_ring0.base*[7]``) in both runs, far from the region. The
fill of 60 % is the default from commit 166cbce.

The streamer is free, and its span moves by a few microns from one
placement to the next: the east end of the m_axis row
(``m_axis_tdata[0]`` to ``[2]``, 205.44 to 200.64 um) lies outside it in
place-8x3, where route-15 had none outside.

The two runs ran side by side (8 threads each, 16 on 15 cores). Run
route-18's placement, from a clean clone of 166cbce running alone, gave
place-8x3's files bit for bit, the database before ordering included
(``3_3_place_gp_unordered.odb`` 6ac02d5b, ``3_place.odb`` 6a266252).

Region against no region on one commit
--------------------------------------

Place-8v is ``make place INPUT_REGION=0`` and ``make place-report
INPUT_REGION=0`` on a clean clone of 068e4dd, whose placement flow equals
166cbce's. It ran beside two other builds (route-19's ECO stage and the
clean build of repeat-1), 8 threads each. The run with the region on the
same flow is route-19's placement, ``3_place.odb`` 6a266252, bit for bit
place-8x3's; ``make place-report``'s two scripts read it again in this
session: the same spans and pins as place-8x3 above, and functional setup
at SS +48.4 ps with no negative slack.

Without the region the input stage and framer spread 88 um east of the
s_axis row, and the four west-most ``s_axis_tuser`` pins lie outside their
span, the rule's miss in route-13 and route-15. The free streamer lies
further west than with the region (70.33 to 183.30 um), and 12 m_axis pins
lie outside it. The region costs no functional setup at placement: +48.4 ps
with it against +10.6 ps without, both with the worst path in the
estimator or the phase-track ring, away from the region. The flow's own
report, whose worst paths end on scan-enable pins that the tree stage
buffers later, reads -183.8 ps with the region and -82.7 ps without. The
region stays (commit 166cbce), and the output-pin miss is listed.
