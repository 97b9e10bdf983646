route-13: the committed flow from a clean checkout, routed to zero
==================================================================

Route-13 is ``make signoff`` on a fresh clone of commit c6cd2ef with an
empty build folder, the first run of the whole committed flow since the
outline was frozen in the flow, the M8 straps were run to the side edges and
routing to completion and the ECO repair were made the default. Two fixes
that route-11's DRC markers called for were committed while the run was in
synthesis and pulled into the clone before the stages that read them
started: the M5 to M8 via stacks limited to eight rows (commit fb91934,
before the power grid step) and the clock trunk at the default width with
double spacing (commit 4ad66d4, before the clock stage). The layout is
therefore the flow of 4ad66d4. The build folder stamps were renewed by hand
for the power grid script, whose hash had been taken before the pull. Other
jobs shared the machine during the run (a placement at 3 threads, a bench
and mutant run at 3), so the wall time is an upper bound.

Causes of route-11's DRC classes
--------------------------------

Route-11 failed 21 rules of the deck that stock blocks do not break. Two
classes came from the drawing rather than from the unfinished routing:

* M6.W.2 (an M6 shape at most 0.64 um across its direction) at every
  M5 to M8 via stack, 212 markers in the 93 windows that the deck ran. The
  stack's M6 and M7 pads take the height of the via array, 20 or 21 rows
  under a 1.6 um M8 strap, so 1.51 um. With ``-max_rows 8`` the pads are
  0.578 um, and the M7 pad of the lower via then encloses the upper cuts by
  11 nm at both ends, which V7.M7.EN.1 asks for (37 markers in route-11,
  where the two arrays had 20 and 21 rows and did not line up).
* V6.M7.AUX.2, M6.W.3, V6.W.1, M6.S.2 and M7.S.2 on the clock trunk. The
  deck wants each via exactly as wide as its metal and bars widths at even
  multiples of the minimum, so the double-width trunk broke the rules
  wherever it changed layer. Every one of these markers lay within a trunk
  net's extent. The trunk keeps double spacing on M6 and M7.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 3 min 25 s
     - 73,803 cells
   * - floorplan and placement
     - 18 min
     - setup -78.9 ps at SS after detailed placement (estimate)
   * - clock tree and its repair
     - 8 min
     - 645 gate copies, 1,800 hold buffers, setup +21.3 ps, hold +15.0 ps (estimate)
   * - global route
     - 16 min
     - 0 overflow, 23.39 % of resources, 838,939 um; setup -7.0 ps, TNS -40 ps
   * - detailed route
     - 36 min, 16.6 GB peak
     - 17,251, 1,873, 774, 17, 2, 2, 0 violations after passes 0 to 6
   * - ECO
     - 36 min
     - 22 buffers on 23 nets for slew, no setup or hold repair, rerouted to 0
   * - final report, GDS, views
     - 16 min
     -
   * - ``signoff run`` at 8 jobs
     - 41 min
     -
   * - own checks and views check
     - 23 min
     -
   * - ``make signoff`` in all
     - 3 h 18 min (11,898 s)
     -

Route-12, on route-11's global route, stopped at 180 markers after 16 passes
and 45 minutes, every one on the double-width M5 trunk.

ECO stage
---------

The stage read the routed database with its extraction per corner and
found 81 pins over the slew limit, setup +13.55 ps at SS and hold +10.01 ps
at FF. It repaired slew only, since setup was positive and hold above the
5 ps margin, and its reroute of 48 nets went back to 0 violations::

    eco before WC setup 13.55 ps hold 32.13 ps
    eco before BC setup 322.00 ps hold 10.01 ps
    eco before slew 81 capacitance 0
    eco: 23 cells changed, 0 wires restored, 48 nets to route
    eco after WC setup 13.54 ps hold 19.44 ps
    eco after BC setup 322.00 ps hold 3.38 ps
    eco after slew 38 capacitance 0

Two findings came from it. The resizer judges slew on its own global-route
estimate, not on the extraction that the stage read, and left 38 SE pins on
long scan_en nets at 322 to 337 ps. The reroute took 6.6 ps of FF hold from
a scan link between two wrappers (u_seg2.rdata[29] to u_seg3.rdata[9]/SI).
The flow now repairs slew at a margin of 30 % and hold below 15 ps in that
stage (commits e984be2 and 7e198e9).

Sign-off
--------

``signoff run`` (inside ``make signoff``, 8 jobs): SIGNOFF FAIL, 22 passed.
Routing, DRC, LVS, clocks and goals failed only on their pending rows, which
had nothing left under them, and were removed. Rebuilt failed because the
committed views are route-7's. Electrical stayed open on the 38 SE pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +13.5
     - +255.4
     - +323.7
   * - Hold, func and shift (ps)
     - +19.4
     - +9.5
     - +3.4
   * - Setup, shift (ns)
     - +5.27
     - +5.36
     - +5.41
   * - Clock insertion, max / mean / min (ps), own report
     - 277.4 / 247.0 / 222.3
     - 227.1 / 200.8 / 178.8
     - 202.4 / 177.1 / 156.1
   * - Clock skew (ps), own report
     - 55.1
     - 48.3
     - 46.3
   * - SRAM clock pins (ps)
     - 144.9 to 157.2
     - 121.6 to 133.8
     - 110.0 to 122.3

TNS is 0 in every mode and corner. Other figures of the run:

* Detailed routing: 0 violations, 0 opens, 0 shorts; 689,091 um of wire and
  845,393 vias.
* DRC: 0 markers beyond the rules that stock blocks break (30,265 markers
  in 16 stock rules are not judged), on 93 of the die's 462 windows.
* LVS: pass (metal and vias traced to every pin, supplies included).
* Static IR drop: 1.537 % on VDD and 1.629 % on VSS (limit 2 %); route-11,
  with 20-row via stacks, had 1.246 % and 1.274 %.
* Power on the workload at TT: 73.67 mW, 40.96 mW of it the macros.
* Clock slew at the registers at TT: 59.845 ps against 60 ps, on
  u_engines.u_backward.slot[0].length_q[5] and [8]. Their gate copy
  (ICGx5, the largest size) clocks eight registers beside it and these two,
  70 um away beside the gate's first copy: a group of ten or fewer
  registers was never halved however far it spread. The clock stage now
  halves any group that spans more than 40 um (commit 1738a0a).
* Die 414.72 x 105.57 um (43,782 um2, the goal); 76,126 cells placed,
  utilization 55.90 %; 1,800 hold buffers (SRAM inputs 727, scan links 682,
  register data 260, the rest mixed).
* Bench 15 of 15, gate-level simulation 24 of 24, coverage 98.8 % of lines
  and 98.3 % of branches, mutants 28 of 30 and 18 of 20.

Own checks and views
--------------------

Four-state, Vt mix (SLVT 5.24 %), utilization, clock report, wrapper margin
and the scan shift simulation pass. The layout check fails on seven
s_axis_tuser pins west of the input stage's and framer's span (runs/
place-5.rst). The views check passes: pin order against the LEF and the
pin rules, abutment (M8 straps end 0.000 um from both side edges, M9 on one
8.64 um pitch across the seam, nothing else near a side edge), and model
agreement within -0.87, -0.85 and -0.80 ps at SS, TT and FF.
