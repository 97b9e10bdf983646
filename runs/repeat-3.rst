repeat-3: two builds of release 2.0's flow
==========================================

Two builds of the same flow from fresh clones and empty build folders:

- route-20: a clone of 7033b4a, started at 22:51 on 2026-12-22 beside a
  second clean build (repeat-2, an 8-thread job started with it) through
  detailed routing; its ECO stage was resumed by hand with ae307ff's
  round 1 and 5a14d7c's rounds 2 and 3, then ``make views`` at 5a14d7c.
  The stages before the ECO stage have the same inputs in 7033b4a and
  5a14d7c (their input hashes are equal; only ``flow/eco.tcl`` and the
  ECO rounds in ``flow/flow.mk`` changed in between, with round 1 as in
  ae307ff).
- route-21: ``make signoff`` on a clone of 5a14d7c, started at 04:17 on
  2026-12-23 together with route-20's round 2 (an 8-thread job started in
  the same minute), then beside route-20's sign-off runs.

Neither build ran alone; repeat-1 showed a build alone and one beside
another job equal on route-19's flow. Both ran on this machine; the
second-machine rebuild of release 2.0 is not done.

.. list-table::
   :header-rows: 1

   * - File
     - route-20
     - route-21
   * - ``1_synth.v``
     - b59b2b52
     - equal
   * - ``2_floorplan.odb``
     - 018690fd
     - equal
   * - ``3_place.odb``
     - ba8679fc
     - equal
   * - ``4_cts.odb``
     - 830e08fc
     - equal
   * - ``5_1_grt.odb``
     - 63cb9b66
     - equal
   * - ``5_2_route.odb``
     - a57fc2d1
     - equal
   * - ``5_4_eco_1.odb``
     - b2d6606a
     - equal
   * - ``5_5_eco_2.odb``
     - f7ec2922
     - equal
   * - ``5_route.odb``
     - a42d0bba
     - equal
   * - ``6_final.odb``
     - a012aa03
     - equal
   * - ``6_final.def``
     - aee069ee
     - equal
   * - ``6_final.v`` (netlist)
     - 62a9965a
     - equal
   * - ``6_final.gds``
     - e2271004
     - equal
   * - hand-off SPEF (one file for SS, TT and FF)
     - 6d7893c9
     - equal
   * - Liberty SS / TT / FF
     - 30f0dc38 / 0497ba04 / f9e4bdc9
     - equal
   * - early Liberty SS / TT / FF
     - f07dd7be / e93db5d4 / 1d6c5d66
     - equal
   * - LEF, pin order
     - 3f7dbc4e, d5a98197 (release 1.0's)
     - equal
   * - views SDC
     - 2287438d
     - equal

The only file that differs is the flow's internal ``6_final.spef``, in its
``*DATE`` line (06:00:21 against 08:25:12); the hand-off SPEF that the views
carry has no date. Each stage's md5 is in ``build/flow/hashes/`` of each
build (``make stage-hashes``).
