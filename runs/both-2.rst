both-2: make signoff of both releases from an empty build folder
================================================================

Both-2 is ``make signoff`` as one command on a fresh clone of commit
68ed7d6, made beside the repository's working copy so that sign-off's
``lock`` check found the locked limits, with an empty build folder
(``/usr/bin/time -v make signoff``). Nothing else ran on the machine until
global routing had written its database; from then on a second flow build
(route-17) shared it. The command built release 1.0 from the RTL to GDS and
views, ran ``signoff run signoff/carrier_recovery.toml``, the own checks and
the views check, then ``make eco1-signoff``: the patched copy and its
vectors, synthesis of the patched RTL, the ECO script on the release
database just built, the final report, GDS and views of the ECO, ``signoff
run signoff/carrier_recovery_eco1.toml``, the ECO's own checks and views
check.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds from the start
   * - release 1.0 synthesis, placement, clock tree
     - ``1_synth.v`` 14dbb146, ``3_place.odb`` 8bbe31c8, ``4_cts.odb``
       b32e3dee: each route-15's file
     - 98, 422, 699
   * - global and detailed routing
     - ``5_1_grt.odb`` 798009f6, ``route.guide`` c63a2fba; detailed routing
       17,238 / 1,711 / 719 / 5 / 2 / 2 / 0; ``5_2_route.odb`` 7e452b93, as
       route-15
     - 1,122, 1,866
   * - repair, fill, GDS
     - ``6_final.odb`` 8500cb93 and ``6_final.def`` d07c71bf, route-15's
     - 2,928
   * - views
     - Liberty at SS, TT, FF equal to the committed views (md5)
     - 3,142
   * - ``signoff run signoff/carrier_recovery.toml``
     - **SIGNOFF PASS**, 30 checks passed (lock, rebuilt and record among
       them); not applicable: frozen, antenna, levels, faults
     - 4,397
   * - own checks, release 1.0
     - four-state, interlock (198 held turns), Vt mix, utilization, clock,
       wrapper margin, scan shift pass; the layout check fails on the seven
       s_axis_tuser pins
     - 4,853
   * - views check, release 1.0
     - pin order, abutment, model agreement (-0.88 / -0.85 / -0.80 ps with
       the early arcs) pass
     - 4,941
   * - ECO script on the release database
     - 42 cells added, 57 fillers removed, 33 added, 79 nets; detailed
       routing 422 / 19 / 9 / 0; ``6_final.def`` 74e32252, eco-1's
     - 5,677 (final and GDS 5,937)
   * - ECO views, patched synthesis
     - Liberty at SS, TT, FF equal to views/eco1/
     - 6,154, 6,267
   * - ``signoff run signoff/carrier_recovery_eco1.toml``
     - **SIGNOFF PASS**, 32 checks passed (lock, frozen, rebuilt, goals,
       faults and record among them); not applicable: antenna, levels
     - 7,399
   * - own checks and views check, release 1.1
     - as release 1.0: every check passes but the layout check
     - 7,941
   * - ``make signoff`` in all
     - **7,941 s (2 h 12 min 21 s)**, peak resident memory 17.9 GB; exit
       status 2, from the two own layout checks alone
     -

The sign-off figures equal route-15's and eco-1's (setup at SS +21.4 and
+18.5 ps, hold at FF +9.1 ps, IR drop 1.535 / 1.640 %, power 73.83 and
73.84 mW, cells added 42, moved 0, nets rerouted 90), because every stage
database up to the final one is route-15's file and the ECO's DEF is eco-1's.
Both configurations read SIGNOFF PASS in one ``make signoff`` from a clean
checkout within the specification's 5 hours; by the requirements'
definition neither is signed off while the own layout check fails.

This run placed alone and reproduced route-15. A build whose placement runs
beside other jobs can write a database of the same content in another
internal order (run record *rebuild-1*); route-17 shows what the flow's
``ROUTE_FROM_DEF=1`` option does with such a build.
