route-24: a clean build of release 2.1, stopped at the session's end
====================================================================

Route-24 is ``make signoff`` on a fresh clone of cb0c717 (release 2.1's
flow, ``SRAM_CLOCK_DELAY=4`` by default and four ECO rounds) with an empty
build folder, started at 00:14 at nice 10, beside release 2.1's
``--release`` run and the CI pre-check. The flow of cb0c717 differs from
main's later commits only in a comment of ``flow/clock_trunk.tcl``. The run
was stopped when the session ended, so it covers the stages below and no
more.

.. list-table:: Stage files against route-23 (md5)
   :header-rows: 1

   * - Stage
     - Route-24
     - Route-23
   * - synthesis to placement
     - ``1_synth.v`` b59b2b52, ``3_place.odb`` ba8679fc
     - the same (route-22's files)
   * - clock tree
     - ``4_cts.odb`` 86ac2b33
     - 86ac2b33
   * - global and detailed route
     - ``5_1_grt.odb`` ca5aff93, ``route.guide`` b17756fe, ``5_2_route.odb``
       2cfe4bac (18,148 / 1,670 / 703 / 8 / 1 / 1 / 0)
     - the same
   * - ECO round 1
     - ``5_4_eco_1.odb`` 960950a4 (01:28)
     - 960950a4

Every file that route-24 wrote is equal to route-23's. Route-23 built its
clock tree from a copy of route-22's placement, so this also shows that
release 2.1's clock stage and everything after it, through the first ECO
round, come out the same from an empty build folder. Rounds 2 to 4, the
final layout, the views and the wall time of a whole ``make signoff`` of
release 2.1 were not reached.
