route-18: revision 2.0's first whole build
==========================================

Route-18 is ``make signoff`` on a fresh clone of 166cbce with an empty build
folder, on this machine, with no other job beside it: revision 2.0's RTL
(FREQ in ``rtl/``), the input-stage region at a fill of 60 %, 52 spare
groups, content-ordered databases after global placement and before
detailed routing, and thread counts fixed in the Makefile (8; detailed
routing 12).

.. list-table:: Stage files (md5, ``make stage-hashes``)
   :header-rows: 1

   * - Stage
     - Files
   * - synthesis
     - ``1_synth.v`` b59b2b52 (the same in place-8's clones)
   * - floorplan
     - ``2_floorplan.odb`` 018690fd
   * - placement
     - ``3_3_place_gp_unordered.odb`` 6ac02d5b, ``3_place.odb`` 6a266252:
       place-8x3's files, which ran beside another 8-thread placement
   * - clock tree
     - ``4_cts.odb`` a2b60cc4; 1,691 hold buffers at a margin of 15 ps
   * - global route
     - 0 overflow, 24.85 % of resources, 884,315 um; ``5_1_grt.odb``
       1e12165b after the content-ordered round trip (summary equal)
   * - detailed routing
     - 17,413 / 1,839 / 718 / 13 / 6 / 6 / 0 after 7 passes, 13 min 57 s,
       16.4 GB; ``5_2_route.odb`` 72eef4c0

Before the ECO stage the flow read setup +35.25 ps at SS and +326.09 ps at
FF, hold +31.87 ps at SS and +10.78 ps at FF, and 75 slew violators. The ECO
stage of commit 166cbce changed 20 cells for slew and rerouted 43 nets. Its
incremental reroute stopped with ``DRT-1231`` on
``u_trk0.rdata[38]$_DFF_P_/D``, a pin of an untouched flip-flop, as in
route-14 and route-17. Its new fallback then removed the wires of all
79,067 signal nets and routed the block again, globally and in detail:
18,227 / 1,628 / 675 / 11 / 9 / 9 / 3 violations, and 3 to the last pass,
all three ``Lef58CutSpacingTable`` on V5 on two nets of repair buffers
(``net125`` at (61.01, 27.04); ``net127`` at (85.06, 21.28) and
(81.07, 21.28)). The stage stopped, 1 h 18 min (4,690 s) after the start,
and no layout, views or sign-off came of this try.

The second try, from the same routed database with the ECO stage of commit
7c961c2, went straight to the whole reroute (at most 20 passes): 18,224 /
1,625 / 672 / 8 / 6 / 6 / 0 violations after 7 passes. The session ended
during the stage's steps after routing (antenna check, fill), so the run was
stopped by hand there; no layout, views or sign-off came of it, and the
rerun of the named nets was not needed.

At the start of the floorplan the cell area of revision 2.0's RTL in release
1.0's frozen outline gives a utilization of 54.58 %, against the
specification's 54 % and the floorplan check's tolerance of 0.5 points, so
that check fails (place-8's clones and CI); CI lists it as a miss.
