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

Final layout, sign-off and own checks
-------------------------------------

The final layout and views (08:23 to 08:47) are route-20's file for file
(runs/repeat-3.rst). ``signoff run`` (08:47 to 09:20, the clone is not
beside the project's lock, so lock was not applicable): **SIGNOFF PASS**,
30 checks passed (rebuilt 8 of 8, record 16 of 16, faults, goals among
them); not applicable: lock, frozen, antenna, levels. Own checks (09:20 to
09:40): four-state, interlock, FREQ saturation, clock report, wrapper
margin and scan shift pass; the layout check fails on the three m_axis
pins of the pending row. Then ``views-check`` and ``views-compare`` ran.

``/usr/bin/time``: wall time **5 h 27 min 30 s** (04:16:56 to 09:44:27),
peak resident 20.3 GB, exit status 2 (the own layout check). The target
is 5 h: missed on this run, which shared the machine with route-20's ECO
rounds, its two sign-off runs and a CI run for most of its time. The ECO
stage took 2 h 38 min, of which 32 min is round 2's first session that
stops on DRT-1231.
