route-15: the release run, SIGNOFF PASS
========================================

Route-15 is the flow of commit 109eb9f built from an empty build folder on
a fresh clone: ``make final views`` (synthesis to GDS and the hand-off
views), then ``make views-commit`` and a commit of the renewed views
(ddcefed), then ``signoff run signoff/carrier_recovery.toml -j 8 --record``,
with ``make own-checks`` and ``make views-check`` beside it. These are the
steps of ``make signoff``, taken one at a time so that the committed views
could be renewed between the views and the sign-off run, which holds them
equal to the rebuilt ones. The verdict and figures were recorded in
runs/signoff.csv (commit 51a30dd). During the first 13 minutes of the build
a ``make ci`` ran on another clone (3 flow threads, 4 bench cores), and the
own checks (3 threads) shared the machine with the sign-off run.

The flow differs from route-13's in two places: the clock stage halves a
clock-gate copy's register group that spans more than 40 um (commit
1738a0a, first run in route-14), and it splits scan-enable leaf nets into
buffered groups of at most 32 pins within 20 um before the tree stage's
design repair (commit 0cddbd8, ``flow/scan_enable.tcl``). The ECO margins are
route-13's (slew 10 %, hold 5 ps). Synthesis and placement are route-13's:
73,803 cells, and -78.9 ps of setup at SS after detailed placement, the
same figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 3 min
     - 73,803 cells
   * - floorplan and placement
     - 11 min
     - setup -78.9 ps at SS after detailed placement (estimate)
   * - clock tree and its repair
     - 5 min
     - 32 taps, 161 branches, 584 leaf buffers, 664 gate copies; scan
       enable: 561 leaf nets reach 17,485 SE pins, 252 split into 833
       buffered groups; 1,768 hold buffers; setup +20.5 ps (estimate)
   * - global route
     - 12 min
     - 0 overflow, 23.57 % of resources, 845,177 um; clock slack -8.0 ps
   * - detailed route
     - 21 min, 17.3 GB peak
     - 17,238, 1,711, 719, 5, 2, 2, 0 violations after passes 0 to 6
   * - ECO
     - 23 min
     - 18 buffers on 17 nets for slew, no setup or hold repair; reroute
       333, 15, 1, 0
   * - fill, final report, GDS, views
     - 13 min
     -
   * - ``make final views`` in all
     - 1 h 29 min (5,345 s)
     -
   * - ``signoff run`` at 8 jobs
     - 31 min (1,880 s)
     - SIGNOFF PASS
   * - own checks, views check
     - 15 min (898 s), 2.5 min (150 s)
     - layout check fails (tuser pins); the rest pass
   * - ``make signoff``, as the sum of its steps
     - 2 h 18 min (8,273 s)
     -

The stage times are taken from the times of the flow's log files. This
machine ran detailed routing in 21 minutes where route-13's machine took 36
for about the same work (17,238 violations after the first pass here,
17,251 there).

ECO stage
---------

The stage read the routed database with its extraction per corner::

    eco before WC setup 21.30 ps hold 33.29 ps
    eco before BC setup 322.92 ps hold 9.93 ps
    eco before slew 35 capacitance 0
    eco: 18 cells changed, 0 wires restored, 35 nets to route
    eco after WC setup 21.36 ps hold 31.95 ps
    eco after BC setup 323.26 ps hold 9.11 ps
    eco after slew 0 capacitance 0

Setup was positive and FF hold above the 5 ps margin, so it repaired slew
only, and the reroute of 35 nets went back to 0 violations in three passes.

The SE pin figure in the table below was read by a short OpenSTA script run
by hand (not part of the repository): the final database, the SS Liberty,
the shift mode's constraints and the SPEF of the views, and the largest
slew over every SE pin.

Scan enable and clock slew
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-15
   * - SE pins over the 320 ps slew limit at SS, sign-off
     - 38 (322 to 337 ps)
     - 0
   * - Worst SE pin slew at SS (OpenSTA on the final database with the
       views' SPEF, shift mode's constraints, 17,485 SE pins)
     - 337.0 ps
     - 223.8 ps (``u_engines.u_forward.slot[1].pending``)
   * - Worst signal slew at SS, sign-off
     - 337 ps
     - 305.8 ps (``_092544_/B1``)
   * - Clock slew at the registers at TT, sign-off (limit 60 ps)
     - 59.845 ps
     - 45.878 ps
   * - Pins over the slew limit before the ECO
     - 81
     - 35
   * - Hold buffers after the tree
     - 1,800
     - 1,768

Sign-off
--------

``signoff run`` at 8 jobs: **SIGNOFF PASS**, 28 checks passed; not
applicable: lock (nothing was compared), frozen, antenna (the
kit has no antenna rules), levels, faults, record.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, func (ps)
     - +21.4
     - +260.5
     - +321.7
   * - Hold, func and shift (ps)
     - +32.0
     - +18.2
     - +9.1
   * - Setup, shift (ns)
     - +5.27
     - +5.36
     - +5.41
   * - Clock insertion, max / mean / min (ps), own report
     - 274.0 / 245.8 / 214.1
     - 224.7 / 200.0 / 172.5
     - 200.0 / 176.3 / 150.5
   * - Clock skew (ps), own report
     - 60.0
     - 52.2
     - 49.5
   * - SRAM clock pins (ps), own report
     - 143.2 to 155.4
     - 120.2 to 132.2
     - 108.5 to 120.6
   * - Mean register clock arrival (ps), sign-off
     - 239.7
     - 195.4
     - 172.5
   * - Worst signal slew (ps, limit 320)
     - 305.8
     - 269.4
     - 285.5

TNS is 0 in every mode and corner. The worst setup path at SS and TT runs
from ``u_estimator.job_fgain[3]`` to ``u_estimator.scaled_low[23]``; the
worst hold path at every corner is the scan link from ``u_seg2.rdata[60]``
to ``u_seg3.rdata[51]/SI``. Paths through the SRAM macros are estimates,
because their timing views are typical only. Other figures of the run:

* Detailed routing: 0 violations, 0 opens, 0 shorts over 77,986 signal
  nets; 693,765 um of wire and 850,114 vias.
* DRC: 0 markers beyond the rules that stock blocks break (30,133 markers
  in 16 stock rules are not judged), on 93 of the die's 462 windows.
* LVS: pass (metal and vias traced to every pin, supplies included; the
  kit has no LVS deck).
* Static IR drop: 1.535 % on VDD (10.7 mV) and 1.640 % on VSS (11.5 mV),
  limit 2 %.
* Power on the workload at TT: 73.83 mW, of it 40.96 mW the macros and
  9.28 mW the clock.
* Port registers: at most 11.7 ps from the mean clock arrival (limit
  45.45 ps in func), ``g_seg[4].req_addr[5]`` at every corner.
* Capacitance: worst 17.32 fF against 23.04 fF (FF).
* Die 414.72 x 105.57 um (43,782 um2, the goal); 76,921 cells placed,
  utilization 56.11 %; 1,768 hold buffers (SRAM inputs 713, scan links
  667, register data 253, logic 63, mixed 72; ``scripts/hold_buffers.tcl``
  on the final database).
* Bench 15 of 15, gate-level simulation 24 of 24, coverage 98.8 % of lines
  and 98.3 % of branches, mutants 28 of 30 and 18 of 20 (the same four
  survivors, runs/mutants.rst), equivalence of the final netlist with the
  synthesized one and with the RTL.
* The committed views equal the rebuilt ones (rebuilt: 5 of 5).

Own checks and views
--------------------

Four-state, Vt mix (SLVT 5.23 % of 76,893 cells), utilization (56.11 %),
M1 use, clock report, wrapper margin (least 344.4 ps, u_seg5) and the scan
shift simulation (8 chains of 2,102 and 2,103, 4,207 shift cycles) pass.
The layout check fails on seven s_axis_tuser pins west of the input
stage's and framer's span (x 162.46 to 222.40 um); the output pins pass
(streamer 65.20 to 207.41 um). This is the open row of signoff/pending,
with its three attempts in runs/place-5.rst, place-6.rst and place-7.rst.

The views check passes: pin order against the LEF and the pin rules (81
pins, 49 north, 32 south), abutment (M8 straps end 0.000 um from both side
edges, M9 on one 8.64 um pitch across the seam, nothing else near a side
edge), and model agreement over 240 arcs a corner within -0.88, -0.85 and
-0.80 ps at SS, TT and FF (worst arc the clock to ``m_axis_tdata[5]``,
rising; clock tree paths 130.8 to 266.0, 110.9 to 219.2 and 101.1 to
196.0 ps in both the block and the Liberty).

Release bars
------------

``signoff run signoff/carrier_recovery.toml -j 8 --release`` on the same
build folder, with commit 51a30dd checked out, took 30 minutes and read
**SIGNOFF PASS** with 29 checks passed: the 28 above and record, which held
the 14 figures of runs/signoff.csv to the run's (16 of 16 items). Its
figures equal the sign-off run's. The release bars cover the sign-off
command's checks; the project's own layout check (seven s_axis_tuser pins)
is outside them and stays open as the one row of signoff/pending.
