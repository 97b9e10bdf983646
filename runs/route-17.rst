route-17: a whole build with ROUTE_FROM_DEF=1
=============================================

Route-17 is ``make final views ROUTE_FROM_DEF=1`` on a fresh clone with an
empty build folder, to see the option of run record *rebuild-1* through a
whole release build. The flow ran at its pinned thread counts (8, detailed
routing 12) beside run both-2, so its placement ran under another load than
route-15's. It stopped in the ECO stage both times, so no layout of it
exists and no sign-off ran. Release 1.0 and ECO 1 do not use the option.

First try, flow of commit a060e18 (the option as committed with issue 16's
work):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, floorplan
     - route-15's files (``1_synth.v`` 14dbb146, ``2_floorplan.odb``
       ad1d6dee)
   * - placement, clock tree
     - parted in internal order as expected under load: ``3_place.odb``
       5878a808 (route-15 8bbe31c8, the second machine c61fab75),
       ``4_cts.odb`` 7d86170b (route-15 b32e3dee)
   * - global route
     - ``route.guide`` c63a2fba and ``5_1_grt.def`` 17753a3a: route-15's
       guide and the DEF that issue 16's two trials wrote; database read
       back dcd44053, the same file as in both trials
   * - detailed routing
     - 17,007 / 1,830 / 760 / 11 / 6 / 6 / 0, ``5_2_route.odb`` 9fd8aa89,
       the third time this file came out of a different placement database
   * - ECO stage
     - 16 slew buffers, 32 nets to route; ``DRT-1231`` on
       ``u_seg0.rdata[94]$_DFF_P_/SI``, retry, then 25 violations for the
       rest of the passes, 21 of them on the Pad layer (net104), and the
       stage stopped
       (``eco: detailed routing left 25 violations``)

The Pad layer gave the cause. The routed database had the routing layer
limits 2 to 10 where route-15's has 2 to 7, and 17 signal segments on M8:
DEF does not carry the limits that ``set_routing_layers`` stores in the
database, so the database read back from it had none, and the detailed
router and the ECO's reroute took every layer. The same round trip turned
the 5,142 tap cells from LOCKED into FIRM and dropped the block's eight
properties (the resizer's sizing limits and the bus order of the six bus
ports, which the netlist writer reads).

Fix (commits 0673614, a89c66f, bc0cdbb): ``flow/route_def_write.tcl`` writes
what the DEF leaves out into ``5_1_grt.restore.tcl`` (layer limits for
signals and clock, the LOCKED cells and the properties, in name order) and a
summary of the database (``flow/route_def_summary.tcl``: layer limits,
placement status counts, every property; it stops if any instance, net,
port, the technology or the database has properties it would not carry);
``flow/route_def_read.tcl`` sets them again after ``read_def`` and stops
unless the read-back summary equals the written one. With the line that
sets the upper limit taken out of the restore script it stopped with
``the database read from the DEF differs from 5_1_grt.odb in its summary``
(``getMaxRoutingLayer 10`` against 7).

Second try, flow of commit bc0cdbb, from the same placement and clock tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route, read back
     - summary equal; database 63e5c999, the same file that route-15's
       global-route database gives through the same two scripts (run by
       hand on a copy)
   * - detailed routing
     - 17,005 / 1,831 / 732 / 11 / 6 / 6 / 0 in 13 min 27 s, 16.5 GB;
       ``5_2_route.odb`` c950821f; signal wiring on M1 to M7 only
   * - before the ECO
     - setup +20.14 ps at SS, +323.47 ps at FF; hold +33.86 ps at SS,
       +8.78 ps at FF; 46 slew violators (route-15: +21.30 / +322.92 ps,
       +33.29 / +9.93 ps, 35 violators)
   * - ECO stage
     - 16 cells changed, 32 nets to route; ``DRT-1231`` again on
       ``u_seg0.rdata[94]$_DFF_P_/SI``, retry with the wires of its 4
       nets removed, then 3 violations for the rest of the passes (M2
       shorts net11713/net4 at (51.44, 13.34) and _019939_/net3 at
       (50.60, 37.75), a V5 cut spacing on net3), and the stage stopped

A probe on the second try's routed database (a scratch copy of
``flow/eco.tcl``, not kept) listed the 16 repair cells: two BUFx8, two
BUFx6f and twelve HB1xp67 delay cells that ``repair_design`` took as slew
buffers, the nearest 10.7 um from ``u_seg0.rdata[94]`` at (48.44, 37.80),
so no new cell stands beside the pin that loses its access point. Running
``pin_access`` for every cell before the reroute changed nothing: the
router again reported 189, then 10 violations, then DRT-1231 on the same
pin in its third pass.

What the run shows: reading the global-route database back from its DEF
makes the detailed router's input independent of how placement ran (three
placement databases, one read-back database, one routed database each time);
with the layer limits carried over, the routed database stays within M7.
What it does not show: a whole release with the option. Its ECO stage
meets the same router failure as route-14 (an access point lost on an
untouched scan pin beside the repair, and a retry that does not converge),
which route-15's routing happened not to meet. The option stays off; the
release flow and its layout are unchanged.

Wall time: first try 1 h 1 min to the ECO stop (detailed routing 17 min 29 s
beside both-2); second try 45 min from the clock tree.
