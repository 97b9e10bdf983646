route-19: revision 2.0 to a final layout, and the ECO stage in rounds
=====================================================================

Route-19 is ``make signoff`` on a fresh clone of beb80f5 with an empty build
folder, on a new machine of the same kind, alone up to the end of detailed
routing (the clean build of run repeat-1 and placement run place-8v started
beside it during its ECO stage). Its flow is route-18's (166cbce) with the
ECO stage of 7c961c2.

.. list-table:: Stage files (md5, ``make stage-hashes``)
   :header-rows: 1

   * - Stage
     - Files
   * - synthesis
     - ``1_synth.v`` b59b2b52
   * - floorplan
     - ``2_floorplan.odb`` 018690fd
   * - placement
     - ``3_3_place_gp_unordered.odb`` 6ac02d5b, ``3_place.odb`` 6a266252
   * - clock tree
     - ``4_cts.odb`` a2b60cc4
   * - global and detailed route
     - ``5_1_grt.odb`` 1e12165b; detailed routing 17,413 / 1,839 / 718 /
       13 / 6 / 6 / 0; ``5_2_route.odb`` 72eef4c0
   * - ECO (one round, 7c961c2)
     - ``5_route.odb`` e2d02ee6
   * - final
     - ``6_final.odb`` 9a71b2df, ``6_final.def`` 535868a5, ``6_final.v``
       8c1b99cb, ``6_final.gds`` 68f18ea7, ``6_final.spef`` d25351ec

Every file up to ``5_2_route.odb`` equals route-18's, built on the earlier
machine from 166cbce, whose flow up to routing is the same.

The ECO stage
-------------

Before the ECO stage the flow read setup +35.25 ps at SS, hold +10.78 ps at
FF and 75 slew violators. The stage repaired slew with 18 buffers and 2
resized cells (20 cells changed), then removed every signal wire and routed
the block again: 18,224 / 1,625 / 672 / 8 / 6 / 6 / 0 violations, no
DRT-1231, no antenna violation. Its own extraction after that read setup
+24.75 ps at SS, hold +1.51 ps at FF and 32 slew violators: the new routing
put other nets over the 320 ps limit (worst ``_108658_/C`` 356.2 ps at SS;
of the 49 pins over at SS before the stage, none is among the 32 after).

Sign-off on this layout (``make signoff``, 29 checks): SIGNOFF FAIL on
``electrical`` (those 32 pins, in both modes at SS), ``rebuilt`` (the
committed Liberty files are release 1.0's, and there are no committed early
views of revision 2.0), ``faults`` (its planted pin fault needs ``rebuilt``)
and ``record`` (wire length 731,790 um against the recorded 693,760 um).
Every other check passed: slack in both modes at SS, TT and FF, routing,
DRC, LVS, IR drop, power, equivalence, gate simulation, bench, coverage
and mutants. The committed LEF and pin order, release 1.0's, equal the
rebuilt ones: revision 2.0 keeps release 1.0's pins and outline.

The own checks on this layout: the clock report misses release 1.0's
arrival by more than 10 ps (below); the layout check covers every s_axis
pin (input stage and framer over 143.13 to 210.09 um) and misses three
m_axis pins (``m_axis_tdata[0]`` to ``[2]``, streamer over 116.67 to
201.45 um). The layout check then stopped on a micron conversion of a real
number (fixed in b66f30e), so its spare distance was read on the placed
database: 30.5 um from a cell at (332.99, 1.49) um, against the check's
30 um (the plan's grid gives about 28 um; the requirement says about 30 um).
The run was stopped during the scan shift simulation, after 3 h 36 min, to
give the time to the ECO rounds below.

.. list-table:: Clock arrival at the flip-flops (own clock report, final layout of the one-round ECO)
   :header-rows: 1

   * - Corner
     - Flip-flops
     - Latest (ps)
     - Mean (ps)
     - Earliest (ps)
     - Skew (ps)
     - Against release 1.0
   * - SS
     - 16,925
     - 279.6
     - 260.4
     - 231.9
     - 47.7
     - mean +14.6, latest +5.6
   * - TT
     - 16,925
     - 231.7
     - 213.8
     - 189.1
     - 42.6
     - mean +13.8, latest +7.0
   * - FF
     - 16,925
     - 208.1
     - 189.8
     - 166.6
     - 41.5
     - mean +13.5, latest +8.1

The tree is tighter than release 1.0's (skew 47.7 ps at SS against 60.0),
and its earliest flip-flops come later, so the mean moved by 14 ps while the
latest moved by 6 to 8. The clock root cannot take delay out; bringing the
mean back within 10 ps needs a faster trunk (the SS path's trunk buffer
``clktrunk_1_0`` alone takes 91 ps) and a new tree, route and ECO, which
this session had no time for.

ECO rounds (commits b66f30e and bd2ad01)
----------------------------------------

The ECO stage now runs in rounds. The first is the stage above. The second
reads the first round's extraction, repairs what the new routing left, and
routes again only the nets of the changed cells and of every cell within
1.08 um of one; on DRT-1231 it clears the named pin's neighbourhood and
tries again. On route-19 it ran by hand, with the committed command, on the
first round's database and extraction (the files that ``make`` gives the
second round, since the first round's output was already built): 13 slew
violations found on its estimate, 6 cells resized, 9 slew buffers and 7
hold buffers (22 cells changed), 326 neighbours, 657 nets routed again:
1,261 / 73 / 22 / 0 violations, no DRT-1231, no antenna violation, 35 min
beside the clean build of repeat-1. Its extraction read 0 slew violators,
hold +27.23 ps at SS and +4.73 ps at FF, and setup +316.29 ps at FF but
-3.78 ps at SS, on ``u_engines.u_forward.slot[0].issue_lane[1]`` to
``u_engines.u_forward.issue_track[0]``, whose ``INVx1`` and ``NAND2x1``
drive 20.6 and 12.6 fF with slews of 240 and 203 ps.

The third round (bd2ad01) repairs setup to 5 ps by sizing alone, and hold
and slew as before, on the second round's extraction. It also ran by hand
with the committed command, on the second round's database and extraction
(for the second round, bd2ad01 changes nothing: its setup margin of 5 ps
does not reach a worst slack of +24.75 ps): one cell changed to SLVT on the
failing path and one hold buffer (2 cells changed), 43 neighbours, 111 nets
routed again: 210 / 27 / 1 / 0 violations, no DRT-1231, no antenna
violation, 32 min beside other runs. Its extraction read setup +23.66 ps at
SS and +316.29 ps at FF, hold +27.23 ps at SS and +5.60 ps at FF, and 0 slew
and capacitance violators.

The rounds' figures are the flow's own readings on its extraction, not
sign-off's. The final stage and the sign-off checks on the third round's
layout follow below.

The third round's layout
------------------------

``make final`` on the third round's ``5_route.odb`` (57e22106) wrote
``6_final.odb`` f6ae3099, ``6_final.def`` 3a08b7c4, ``6_final.v`` a216c323
and ``6_final.gds`` c84f89fc. ``signoff run --only
electrical,slack,corners,parasitics`` on it (its own ``--out``): all four
passed (SIGNOFF PARTIAL, since the rest was left out).

.. list-table:: Sign-off slack on the third round's layout (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +23.7
     - +263.8
     - +315.9
     - +27.2
     - +12.9
     - +5.6
   * - shift
     - +5,278.1
     - +5,369.3
     - +5,406.9
     - +27.2
     - +12.9
     - +5.6

Slew and capacitance: 0 pins over in both modes at SS, TT and FF (worst
slew 287.9 ps at SS against 320; worst load 16.6 fF at FF against 23.04).
The own clock report on this layout gives the same arrivals as above (mean
+14.6, +13.8, +13.5 ps against release 1.0; a miss), and the own layout
check: Vt SLVT 5.77 % of 78,479 cells, utilization 56.57 %, 77,935
functional cells and 624 spares in 52 groups, every s_axis pin over the
input stage and framer (143.13 to 210.09 um), three m_axis pins outside
the streamer (116.67 to 201.45 um), spare distance 30.5 um against 30
(a miss), no M1 routing beyond pin access.

Not run on this layout: routing, DRC, LVS, IR, power, equivalence, gate
simulation and the other sign-off checks (they passed on the first round's
layout), the views, the scan shift simulation and the views comparison. It
is not a release: the clock arrival misses, and the layout comes from ECO
rounds run by hand on one build.

``runs/route-19.png`` is the third round's final layout, drawn by
``flow/picture_route.tcl`` (the script of ``make picture-route``) from its
``6_final.odb``, signal and clock wires shown and power straps hidden.
