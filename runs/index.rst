Runs
====

One row for each run that produced a database or a verdict. Timing is setup at
SS with the specification's derates and uncertainty; hold is not judged before
the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, die)
     - Record
   * - place-1
     - b3b4d97
     - detailed placement
     - 0 (worst slack +9.3)
     - 0
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - place-1.rst
   * - cts-explore-1
     - b3b4d97
     - stock clock tree; global route stopped
     - -178
     - -5,109
     - 8,181 hold buffers inserted
     - not converging, stopped
     - not run
     - 43,782
     - cts-explore-1.rst
   * - schedule model
     - 759d32a
     - cycle model
     - 
     - 
     - 
     - 
     - 
     - 
     - schedule_model.rst
   * - synthesis at TABLE_ENTRIES 16, 24, 32
     - 7e00a6c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - table_entries.rst
   * - mutants
     - 58db8e7, d508c34, 614bdd1
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - own checks
     - ce88ac6
     - failure demonstrations
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
   * - place-2
     - 674e185
     - detailed placement with the scan chains stitched
     - -38 (one combiner path)
     - -41
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - route-1.rst
   * - cts-explore-2
     - scratch, on place-2
     - clock tree variants, placement estimate
     -
     -
     -
     -
     -
     -
     - cts-explore-2.rst
   * - route-1
     - e5b3dca, clock hooks of variant D
     - global route; stopped in hold repair
     - 0 after the tree
     -
     - -31.3 (TNS -3,300)
     - 0
     - not run
     - 43,782
     - route-1.rst
   * - route-2
     - f16f105
     - global route; stopped in hold repair
     - +0.07 after the tree
     -
     - -22.3 (TNS -3,324)
     - 0
     - not run
     - 43,782
     - route-2.rst
   * - route-3
     - 0268051, tree of f16f105
     - detailed route; stopped after its first pass
     - +0.07 after the tree
     -
     - -30.5 after the tree (TNS -9,711)
     - 0
     - 30,294 after the first pass
     - 43,782
     - route-3.rst
   * - cts-4
     - 9b43859
     - clock tree and repair, chains reordered by clock net; global route
       with the layer settings of 8fb01f9
     - +0.42 after the tree
     -
     - +15.0 after the tree (TNS 0)
     - 0
     - not run
     - 43,782
     - cts-4.rst
   * - review cases
     - 8ebeaeb, dcb8723
     - bench run review and schedule model
     -
     -
     -
     -
     -
     -
     - review-cases.rst
   * - route-4
     - 1a79d14, from an empty build folder
     - detailed route; stopped in its second pass
     - +0.42 after the tree
     -
     - +15.0 after the tree (TNS 0)
     - 0
     - 17,515 after the first pass
     - 43,782
     - route-4.rst
   * - route-5
     - 8649ed4, global route of route-4
     - detailed route limited to two passes at 12 threads; stopped in its
       second pass
     - +0.42 after the tree
     -
     - +15.0 after the tree
     - 0
     - 17,515 after the first pass
     - 43,782
     - route-5.rst
   * - route-6
     - 81f40ee, global route of route-4
     - detailed route, first pass only (DRT_ITERATIONS = 0) at 12 threads;
       stopped at 60 % of the pass
     - +0.42 after the tree
     -
     - +15.0 after the tree
     - 0
     - 11,226 at 60 % of the first pass
     - 43,782
     - route-5.rst
   * - route-7
     - 04c837d, global route of route-4
     - detailed route (first pass), ECO stage without repair, fill, GDS;
       full sign-off run (SIGNOFF FAIL: routing, drc, lvs, slack,
       electrical)
     - -182 at SS, routed and extracted
     - -15,760 (435 endpoints)
     - -48.7 at FF (880 endpoints)
     - 0
     - 17,515 router violations, 2,880 shorts
     - 43,782
     - route-7.rst
   * - route-7b
     - 04c837d, first-pass database of route-7
     - a second detailed_route session on the routed database (scratch);
       stopped at 10 % of a new first pass
     -
     -
     -
     -
     -
     - 43,782
     - route-7.rst
   * - cts-5
     - placed database of route-4; flow of this record's commit
     - clock tree with slew repair after it and SLVT tree buffers; global
       route
     - -116.9 at SS, global-route parasitics (route-4: -279.6)
     - -9,782 (route-4: -39,138)
     - -45.7 at FF, global-route parasitics (route-4: -75.0)
     - 0
     - not routed
     - 43,782
     - cts-5.rst
   * - place-3
     - floorplan of route-4; flow of this record's commit
     - placement with the complex gates padded, clock tree as cts-5, global
       route
     - -83.3 at SS, global-route parasitics
     - -1,668
     - -54.6 at FF, global-route parasitics
     - 0
     - not routed
     - 43,782
     - place-3.rst
   * - route-8
     - global route of cts-5
     - detailed route, first pass at 8 threads; stopped at 60 % of it
     -
     -
     -
     - 0
     - 11,241 at 60 % of the first pass
     - 43,782
     - cts-5.rst
   * - route-9
     - global route of place-3
     - detailed route, first pass at 12 threads (68 minutes)
     -
     -
     -
     - 0
     - 17,138 after the first pass (route-7: 17,515)
     - 43,782
     - place-3.rst
   * - place-4 (exp10)
     - 92d84ec
     - global route (complex gates out, M5 at 10.8 um, density 0.50, delay cells for hold)
     - -68.7
     - -1,186
     - -17.5 SS, -39.9 FF
     - 0
     - not routed
     - 44,008 (423.36 x 103.95)
     - place-4.rst
   * - place-4 (exp11)
     - 92d84ec
     - global route, complex gates kept
     - -134.9
     - -5,599
     - -20.4 SS, -73.7 FF
     - 0
     - not routed
     - 44,008 (423.36 x 103.95)
     - place-4.rst
   * - place-4 (exp12)
     - 92d84ec
     - global route, density 0.45
     - -206.5
     - -5,118
     - 4.8 SS, -20.9 FF
     - 0
     - not routed
     - 44,008 (423.36 x 103.95)
     - place-4.rst
   * - place-4 (exp13)
     - 92d84ec
     - global route of exp10's tree, resistance-aware layer assignment
     - -19.4
     - -254
     - 28.8 SS, 3.5 FF
     - 0
     - not routed
     - 44,008 (423.36 x 103.95)
     - place-4.rst
   * - cts-6
     - 92d84ec with the spine of flow/clock_trunk.tcl
     - clock tree from a spine along the strip, global route
     - -8.8 at SS, global-route parasitics
     - -36.8
     - +9.9 at FF, global-route parasitics
     - 0
     - not routed
     - 44,008 (423.36 x 103.95)
     - cts-6.rst
   * - route-10
     - 92d84ec
     - detailed route to completion on place-4 (exp10); stopped in the second pass
     -
     -
     -
     - 0
     - 10,802 after the first pass (route-7: 17,515); 13,423 at 40 % of the second
     - 44,008 (423.36 x 103.95)
     - route-10.rst
   * - route-11
     - afb46dc (clock and route stages) on place-4's placement
     - first routing pass, ECO without repair, fill, GDS, views, whole sign-off
     - +23.6 at SS, flow's extraction
     -
     - +4.1 at FF, flow's extraction
     - 0
     - 9,031 after the first pass (17,575 with rechecks)
     - 44,008 (423.36 x 103.95)
     - route-11.rst
   * - route-12
     - afb46dc on place-4's placement
     - detailed route to completion on route-11's global route
     -
     -
     -
     - 0
     - 180 after 16 passes (stopped), all RECTONLY on the M5 clock trunk
     - 44,008 (423.36 x 103.95)
     - route-12.rst
   * - route-13
     - c6cd2ef clone, pulled to 4ad66d4 before the power grid and clock stages
     - ``make signoff`` from an empty build folder: routed to completion, ECO, GDS, views, whole sign-off
     - +13.5 at SS, sign-off
     - 0
     - +3.4 at FF, sign-off
     - 0
     - 0 beyond the stock rules (93 of 462 windows); router 0 after 6 passes
     - 43,782 (414.72 x 105.57)
     - route-13.rst
   * - place-5
     - 4ad66d4 with stream pins at 0.96 um
     - detailed placement (exp17, 3 threads)
     - -44.5
     - -7,102
     - not judged
     - not routed
     - not run
     - 43,782
     - place-5.rst
   * - route-14
     - 1738a0a clock stage, e984be2 and 7e198e9 ECO margins, on route-13's placement
     - detailed route to 0; ECO stopped with DRT-1231, and its retry left 76 violations
     - +17.5 at SS before the ECO, flow's extraction
     -
     - +10.1 at FF before the ECO, flow's extraction
     - 0
     - router 0 after 6 passes
     - 43,782 (414.72 x 105.57)
     - route-14.rst
   * - place-6
     - 0cddbd8 with the s_axis_tuser pins east of the clock pin at 0.96 um
     - detailed placement (4 threads)
     - -53.4
     - -11,346
     - not judged
     - not routed
     - not run
     - 43,782
     - place-6.rst
   * - place-7
     - place-6 and an exclusive fence for the streamer under the output pins
     - detailed placement (4 threads)
     - -95.9
     - -77,225
     - not judged
     - not routed
     - not run
     - 43,782
     - place-7.rst
   * - route-15
     - 109eb9f clone; views ddcefed, record 51a30dd
     - ``make final views`` from an empty build folder, views renewed, whole sign-off: SIGNOFF PASS
     - +21.4 at SS, sign-off
     - 0
     - +9.1 at FF, sign-off
     - 0
     - 0 beyond the stock rules (93 of 462 windows); router 0 after 6 passes
     - 43,782 (414.72 x 105.57)
     - route-15.rst
   * - route-16
     - a595458 clone (route-15's flow and views)
     - ``make signoff`` in one command from an empty build folder: SIGNOFF PASS, 7,882 s
     - +21.4 at SS, sign-off
     - 0
     - +9.1 at FF, sign-off
     - 0
     - 0 beyond the stock rules (93 of 462 windows); router 0 after 6 passes
     - 43,782 (414.72 x 105.57)
     - route-16.rst
   * - rebuild-1
     - 54057af clone on a second machine (EPYC family 23)
     - ``make signoff`` in one command from an empty build folder: SIGNOFF FAIL on ``rebuilt`` alone, 11,951 s; layout parts from route-15 at detailed routing
     - +21.4 at SS, sign-off
     - 0
     - +10.2 at FF, sign-off
     - 0
     - router 0 after 6 passes (17,130 in the first)
     - 43,782 (414.72 x 105.57)
     - rebuild-1.rst
   * - eco-1
     - f1208b1 (release 1.1), on route-15's final database
     - ECO 1 script, route to 0, views, whole sign-off with ``--record`` and ``--release``: SIGNOFF PASS
     - +18.5 at SS, sign-off
     - 0
     - +9.1 at FF, sign-off
     - 0
     - 0 beyond the stock rules (93 of 462 windows); router 0 after 3 passes
     - 43,782 (414.72 x 105.57)
     - eco-1.rst
   * - both-1
     - 182305c clone with route-15's build folder
     - ``make signoff``: release 1.0's sign-off and checks, then ECO 1 from nothing: both SIGNOFF PASS, 4,717 s
     - +21.4 / +18.5 at SS, sign-off
     - 0
     - +9.1 at FF, sign-off
     - 0
     - 0 beyond the stock rules; ECO router 0 after 3 passes
     - 43,782 (414.72 x 105.57)
     - both-1.rst
   * - both-2
     - 68ed7d6 clone, empty build folder
     - ``make signoff``: release 1.0 from the RTL (route-15's files), its sign-off and checks, then ECO 1 (eco-1's DEF): both SIGNOFF PASS (30 and 32 checks), 7,941 s
     - +21.4 / +18.5 at SS, sign-off
     - 0
     - +9.1 at FF, sign-off
     - 0
     - 0 beyond the stock rules; routers 0 after 6 and 3 passes
     - 43,782 (414.72 x 105.57)
     - both-2.rst
   * - route-17
     - a060e18, then bc0cdbb (clone, empty build folder)
     - ``make final views ROUTE_FROM_DEF=1`` beside both-2: routed to 0 (17,005 / 1,831 / 732 / 11 / 6 / 6 / 0 on the second try), stopped in the ECO stage's reroute both times (25, then 3 violations after DRT-1231)
     - +20.1 before the ECO, flow's reading
     - 0
     - +8.8 at FF before the ECO, flow's reading
     - 0
     - ECO reroute 3 violations; no layout
     - 43,782 (414.72 x 105.57)
     - route-17.rst
   * - place-8x, place-8x3
     - 0d42799 clones, side by side; place-8x3 with ``PIN_REGION_FILL=0.60``
     - detailed placement (8 threads): input-stage region at 45 % and 60 %
     - +34.5 / +48.4 (func at SS); flow report -197.3 / -183.8
     - 0 / 0 (func); -588,705 / -207,516 (flow report)
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - place-8.rst
   * - route-18
     - 166cbce clone, empty build folder, alone
     - ``make signoff``: routed to 0 after 7 passes, stopped in the ECO stage (DRT-1231, then 3 V5 violations after a whole reroute); second try with 7c961c2's ECO stage reached 0 violations, stopped at the session's end
     - +35.25 before the ECO, flow's reading
     - 0
     - +10.78 at FF before the ECO, flow's reading
     - 0
     - ECO reroute 3 violations; no layout
     - 43,782 (414.72 x 105.57)
     - route-18.rst
   * - place-8v
     - 068e4dd clone, ``INPUT_REGION=0``, beside route-19's ECO stage and the clean build of repeat-1
     - detailed placement (8 threads) without the input-stage region
     - +10.6 (func at SS); flow report -82.7
     - 0 (func); -126,286 (flow report)
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - place-8.rst
   * - route-19
     - beb80f5 clone, empty build folder, new machine; ECO rounds two and three of b66f30e and bd2ad01 by hand on its databases
     - ``make signoff``: final layout, SIGNOFF FAIL (electrical: 32 slew pins; rebuilt, faults, record); second ECO round: 0 slew violators
     - +24.75 after the first ECO round; -3.78 after the second; +23.7 after the third (sign-off)
     - 0 after the first round
     - +1.51 at FF after the first round, +4.73 after the second, +5.6 after the third (sign-off)
     - 0
     - sign-off DRC and routing pass (first round)
     - 43,782 (414.72 x 105.57)
     - route-19.rst
   * - repeat-1
     - beb80f5, two clean clones with empty build folders (route-19 and a second build beside other runs)
     - ``make signoff`` twice: the same file at every stage, final DEF, GDS, netlist, hand-off SPEF and Liberty included
     - as route-19's first layout
     - as route-19
     - as route-19
     - 0
     - as route-19
     - 43,782 (414.72 x 105.57)
     - repeat-1.rst
   * - cts-7
     - route-19's databases; 7033b4a's tree script on route-19's placement
     - clock-tree stage and placement-estimate probes of the top of the tree
     - not judged (clock arrival only)
     - not judged
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - cts-7.rst
   * - route-20
     - 7033b4a clone, empty build folder; ECO stage resumed with ae307ff, rounds 2 and 3 by hand with 0dc1c3e (stalled), then with 5a14d7c; views 884b2e1
     - ``make signoff`` to detailed routing (0 after 7 passes); ECO round 1 with the clock root trim; round 2 stalled with 0dc1c3e's same-session retry; with 5a14d7c round 2 (second session) and round 3 routed to 0; final layout, views, own checks, ``--record`` and ``--release``: SIGNOFF PASS (release 2.0)
     - +26.8 (sign-off)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 43,782 (414.72 x 105.57)
     - route-20.rst
   * - repeat-2
     - 7033b4a, a second clean clone and empty build folder beside route-20 (``make views`` at nice 10), resumed the same way
     - the same files as route-20 at every stage through ECO round 1; round 2 stalled at the same 56 violations
     - as route-20
     - as route-20
     - as route-20
     - 0
     - as route-20
     - 43,782 (414.72 x 105.57)
     - route-20.rst
   * - route-21
     - 5a14d7c clone, empty build folder, ``make signoff``; working tree moved to 302c8bc (views and record only) during the ECO stage
     - every stage the same as route-20; SIGNOFF PASS; own checks pass but the layout pins (pending); 5 h 27 min
     - as route-20
     - 0
     - as route-20
     - 0
     - as route-20
     - 43,782 (414.72 x 105.57)
     - route-21.rst
   * - repeat-3
     - route-20 (7033b4a, ECO with 5a14d7c) against route-21 (5a14d7c)
     - the same files at every stage, ``6_final.def``, GDS, netlist, hand-off SPEF, Liberty and early views
     - as route-20
     - 0
     - as route-20
     - 0
     - as route-20
     - 43,782 (414.72 x 105.57)
     - repeat-3.rst
   * - cts-8
     - route-22's placement; 34691e5's tree script with ``SRAM_CLOCK_DELAY`` 0, 3 and 4, and b12335f's tap feed
     - clock-tree stage, clock report on the placement estimate: skew over every sink 118.9 ps at SS released, 57.3 ps with four delay buffers
     - not judged (clock arrival and hold buffers only)
     - not judged
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - cts-8.rst
   * - route-22
     - 22ce3fc clone, empty build folder, ``make signoff`` on a new machine of the project's kind
     - every stage the same file as route-20's; SIGNOFF PASS; own checks pass but the layout pins; 3 h 08 min; the clock report over every sink of 547a9eb fails on it (122.8 ps at SS)
     - as route-20
     - 0
     - as route-20
     - 0
     - as route-20
     - 43,782 (414.72 x 105.57)
     - route-22.rst
   * - route-23
     - 34691e5 clone on route-22's placement, ``SRAM_CLOCK_DELAY=4``; ECO round 4 with 5a8b6d7; views 2a729d5
     - final layout, views, own checks, ``--record`` and ``--release`` (release 2.1); skew over every sink 58.0 ps at SS
     - +19.1 (sign-off)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0 (router and deck)
     - 43,782 (414.72 x 105.57)
     - route-23.rst
   * - route-24
     - cb0c717 clone, empty build folder, ``make signoff`` (nice 10); stopped at the session's end
     - the same files as route-23 through ECO round 1 (``5_4_eco_1.odb`` 960950a4); rounds 2 to 4, final layout and views not reached
     - as route-23
     - as route-23
     - as route-23
     - 0
     - not run
     - 43,782 (414.72 x 105.57)
     - route-24.rst
