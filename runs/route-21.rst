route-21: a clean ``make signoff`` of release 2.0's flow
=========================================================

Route-21 is ``/usr/bin/time -v make signoff`` on a fresh clone of 5a14d7c
with an empty build folder, started at 04:17 together with route-20's
ECO round 2 (an 8-thread job in another tree, started in the same
minute), and beside route-20's own checks and its ``--record`` and
``--release`` sign-off runs (at nice 10) and a CI run (nice 5) later on.
At 08:08, during the ECO stage's third round, the clone's working tree
was moved to 302c8bc, release 2.0's commit with its views and record:
between 5a14d7c and 302c8bc only ``views/``, ``runs/``, ``doc/``,
``README.md`` and ``signoff/pending`` differ, none of them an input of a
build stage, so the sign-off steps at the end judged the committed
release views and figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Files (md5), against route-20
   * - synthesis
     - 04:22
     - 5 min
     - equal (``1_synth.v`` b59b2b52)
   * - floorplan
     - 04:24
     - 2 min
     - equal (``2_floorplan.odb`` 018690fd)
   * - placement
     - 04:42
     - 18 min
     - equal (``3_place.odb`` ba8679fc)
   * - clock tree
     - 04:52
     - 10 min
     - equal (``4_cts.odb`` 830e08fc)
   * - global and detailed routing
     - 05:45
     - 53 min
     - equal (``5_1_grt.odb`` 63cb9b66, ``5_2_route.odb`` a57fc2d1)
   * - ECO extraction and round 1
     - 06:43
     - 58 min
     - equal (``5_4_eco_1.odb`` b2d6606a)
   * - ECO round 2, session 1
     - 07:15
     - 32 min
     - stopped on DRT-1231 at ``u_streamer.g_word[0].value[63]$_DFF_P_/SI``, as in route-20
   * - ECO round 2, session 2
     - 07:51
     - 36 min
     - equal (``5_5_eco_2.odb`` f7ec2922)
   * - ECO round 3
     - 08:23
     - 32 min
     - equal (``5_route.odb`` a42d0bba)
