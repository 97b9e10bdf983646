repeat-1: two builds of one commit
==================================

Two clean clones of commit beb80f5, each with an empty build folder, on
this machine: route-19 (``make signoff``, alone until the end of detailed
routing, then beside the second build) and the second build (``make
signoff``, started together with place-8v, an 8-thread placement in a third
clone, and later beside route-19's ECO, final, views and sign-off steps, its
two ECO rounds run by hand, and a CI run). The second build started 2 h 4 min
after route-19, so the two never ran the same step at the same time.

Both built the one-round ECO stage of beb80f5, so the layout compared is
route-19's first final layout, the one that fails sign-off on 32 slew pins.
The later ECO rounds (b66f30e, bd2ad01) ran on route-19's databases only.

.. list-table:: Files of the two builds (md5, first 8 digits)
   :header-rows: 1

   * - File
     - route-19
     - second build
   * - ``1_synth.v``
     - b59b2b52
     - b59b2b52
   * - ``2_floorplan.odb``
     - 018690fd
     - 018690fd
   * - ``3_3_place_gp_unordered.odb``
     - 6ac02d5b
     - 6ac02d5b
   * - ``3_place.odb``
     - 6a266252
     - 6a266252
   * - ``4_cts.odb``
     - a2b60cc4
     - a2b60cc4
   * - ``5_1_grt_unordered.odb``, ``5_1_grt.odb``
     - f23a9032, 1e12165b
     - f23a9032, 1e12165b
   * - ``5_2_route.odb``
     - 72eef4c0
     - 72eef4c0
   * - ``5_route.odb`` (ECO)
     - e2d02ee6
     - e2d02ee6
   * - ``6_final.odb``
     - 9a71b2df
     - 9a71b2df
   * - ``6_final.def``
     - 535868a5
     - 535868a5
   * - ``6_final.v`` (netlist, also ``views/carrier_recovery.v``)
     - 8c1b99cb
     - 8c1b99cb
   * - ``6_final.gds`` (also ``views/carrier_recovery.gds``)
     - 68f18ea7
     - 68f18ea7
   * - ``views/carrier_recovery.spef`` (hand-off SPEF, no date)
     - 5920aa6b
     - 5920aa6b
   * - ``carrier_recovery_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 5b741eae, 130cc290, ab499f3b
     - 5b741eae, 130cc290, ab499f3b
   * - ``early/carrier_recovery_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - a6c5c079, 9104b848, 2e9bd4aa
     - a6c5c079, 9104b848, 2e9bd4aa
   * - ``carrier_recovery.lef``, ``carrier_recovery.pins``
     - 3f7dbc4e, d5a98197
     - 3f7dbc4e, d5a98197

Every file is the same in both builds. The flow's own ``6_final.spef``,
which the final report stage writes and which is not handed off, differs
only in its ``*DATE`` line (checked with ``cmp`` after removing that line);
the hand-off SPEF of ``make views`` carries an empty date. The per-stage
lists of ``make stage-hashes`` were read from both build folders; the
views' files were compared with ``md5sum``. Route-18, built on the earlier
machine from 166cbce, gave the same files through ``5_2_route.odb``.

Not yet shown: the same comparison for the ECO rounds of bd2ad01 and for a
layout that passes sign-off, and a build of the release on a second
machine.
