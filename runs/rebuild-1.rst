rebuild-1: release 1.0 built on a second machine
================================================

``make signoff`` was run once on a clean clone of commit 54057af, with an
empty build folder and nothing else running, on a second machine of the
project's kind: 15 cores of an AMD EPYC of family 23 model 1 (AVX2 and FMA,
no AVX-512), glibc 2.41 and Yosys 0.69+post. The release layout (route-15)
and its repeat (route-16) were built on the project's own machine, 15 cores
of an AMD EPYC of family 25 model 1 with the same tools. The run took
11,951 s (3 h 19 min) and exited with status 2. ``signoff run`` read SIGNOFF
FAIL with 28 checks passed: ``rebuilt`` failed on the three Liberty files
(134, 131 and 127 entries at SS, TT and FF, about 1 ps each, for example
``rst_n`` rise constraint at FF 106.27 ps committed and 107.46 ps rebuilt),
while the LEF and the pin order equalled the committed ones and ``record``
held 16 of 16 figures. The own layout check failed on the seven
s_axis_tuser pins, as on route-15.

Stage by stage
--------------

The second machine's figures are those reported from its run. The project's
are route-15's and route-16's, which are equal in every file below.

.. list-table::
   :header-rows: 1

   * - Stage output
     - route-15 and route-16
     - second machine
   * - ``1_synth.v``
     - 14dbb146...
     - equal
   * - placement: HPWL, setup after detailed placement
     - 527,405.9 um, -78.88 ps
     - equal
   * - ``3_place.odb``
     - 8bbe31c8...
     - c61fab75...
   * - clock tree: taps, branches, leaf buffers, gate copies, hold buffers
     - 32, 161, 584, 664, 1,768
     - equal
   * - ``4_cts.odb``
     - b32e3dee...
     - 90d38b09...
   * - global route: usage, overflow
     - 1,204,573 of 5,110,210 (23.57 %), 0
     - equal
   * - ``route.guide``
     - c63a2fba...
     - equal
   * - ``5_1_grt.odb``
     - 798009f6...
     - 43c057c3...
   * - detailed route, violations after passes 0 to 6
     - 17,238, 1,711, 719, 5, 2, 2, 0
     - 17,130, 1,684, 683, 5, 2, 2, 0
   * - ``5_2_route.odb``
     - 7e452b93...
     - ae290628...
   * - ECO before repair: slew pins, setup, hold
     - 35, +21.30 ps, +9.93 ps
     - 23, +21.42 ps, +10.32 ps
   * - sign-off setup at SS, hold at FF
     - +21.358 ps, +9.113 ps
     - +21.425 ps, +10.204 ps
   * - clock insertion, skew at SS / TT / FF
     - 274.0 / 224.7 / 200.0 ps, 60.0 / 52.2 / 49.5 ps
     - 274.8 / 225.5 / 200.9 ps, 61.1 / 53.3 / 50.6 ps
   * - model agreement at SS / TT / FF
     - -0.88 / -0.85 / -0.80 ps
     - -0.94 / -0.90 / -0.86 ps
   * - ``make signoff`` wall time
     - 7,882 s (route-16)
     - 11,951 s

Every figure agrees up to global route and the routing guide is the same
file, yet the stage databases differ from ``3_place.odb`` on. The layouts
part in the first pass of the detailed router.

Where the builds part
---------------------

Four runs on the project's machine (the run folders ``exp16`` of this
record, not kept) locate it.

* Detailed routing was run again from route-15's ``5_1_grt.odb`` and
  ``route.guide``, with the router at 12 threads as in the flow, invoked
  through the ORFS Makefile directly instead of the project's, from another
  folder, with another environment and beside other jobs (load about 8).
  It wrote a ``5_2_route.odb`` equal to route-15's (7e452b93...) in 857 s,
  with the same violation counts after every pass. The router repeats given
  the same database.
* Global placement (the flow's ``3_3_place_gp`` step, 8 threads) was run
  four times from route-15's ``3_2_place_iop.odb``. Each wrote a database
  whose DEF (every instance, place, orientation, net and the order of the
  pins on each net) equals route-15's, yet whose bytes differ from
  route-15's in 28 to 54 places: d85cda90... (within the whole placement
  target), 8131516b... twice, and e4882e8e... beside a detailed route of
  another job. The places hold object links of the database's tables (such
  as the order of freed slots, which decides the index that the next new
  object takes), not geometry. Two runs one after the other gave the same
  bytes, and a run under another load did not.
* From the fourth of those global placements (DEF equal to route-15's, 28
  bytes different), the rest of the flow to detailed routing was run at
  the flow's thread counts: resizing, detailed placement, clock tree,
  global route and detailed route, 1,725 s. The routing guide came out
  equal to route-15's (c63a2fba...) and every stage database different
  (``3_place.odb`` a724d37f..., ``4_cts.odb`` fa81ed21...,
  ``5_1_grt.odb`` 1b72941f...), and the detailed router went 16,955,
  1,700, 643, 7, 4, 4, 0 (``5_2_route.odb`` 223b3964...). That is the
  second machine's pattern, reproduced on the project's machine from a
  database that differs from route-15's in internal order alone.
* ``make ci`` on a clean clone of 182305c, whose placement ran beside the
  bench, wrote ``3_3_place_gp.odb`` 8131516b... (as the two consecutive
  reruns above) and ``3_place.odb`` c61fab75..., byte for byte the second
  machine's placement; ``make ci`` on 1a7d1f0 with nothing else on the
  machine wrote the same two files. ``make ci`` runs the placement at 8
  threads beside the bench on 4 cores, while route-15 and route-16 ran it
  alone. The second machine's database is one of the orders that the
  project's machine also gives.
* A process environment 3,000 characters longer and another output path
  left a read and write of a database unchanged, and one 200 characters
  longer left a global placement unchanged.

So the stage databases carry internal order that depends on how the
multithreaded steps ran, beyond what their content fixes, and the detailed
router, which is repeatable on identical input, takes different decisions
on databases that differ only in that order. Route-15 and route-16, equal
file for file, ran with little else on the machine; the runs above ran
beside other jobs and parted from them in the same way.
On the second machine, whose run took half as long again (11,951 s against
7,882 s), they did not, from placement on.

This is a property of the tools, not of the project's settings. No
variable, path or environment value that the flow passes changes it, and
the thread counts are pinned (``FLOW_CORES`` = 8, ``ROUTE_CORES`` = 12).

Reading the database back from its DEF
--------------------------------------

A database written from a DEF takes its object order from the DEF, which
follows the content alone. Route-15's ``5_1_grt.odb`` and the one of the
rerun above (same guide, different bytes) were each written to DEF, read
back with the technology and cell LEFs and the routing guide
(``read_def``, ``read_guides``) into a fresh database, and routed with the
flow's router settings at 12 threads.

.. list-table::
   :header-rows: 1

   * - Start
     - DEF
     - Database read back
     - Detailed route, passes 0 to 6
     - ``5_2_route.odb``
   * - route-15's global route
     - 17753a3a...
     - dcd44053...
     - 17,007, 1,830, 760, 11, 6, 6, 0
     - 9fd8aa89...
   * - the rerun's global route
     - 17753a3a...
     - dcd44053...
     - the same
     - 9fd8aa89...

The two builds that had parted routed to the same file. The flow now has
this step as an option, ``ROUTE_FROM_DEF=1`` (``flow/route_def_write.tcl``
and ``flow/route_def_read.tcl`` between global and detailed routing).
``make route ROUTE_FROM_DEF=1`` from the rerun's clock tree gave the same
guide, DEF, database (dcd44053...) and routed file (9fd8aa89...), in
1,011 s of detailed routing beside other jobs, and its stage log
(``hashes/route.md5``) lists them. It
changes the routing of release 1.0 (17,007 violations in the first pass
against 17,238), and release 1.0's scripts must keep rebuilding its
database, so it is off by default and release 1.0 stays as built. A release
built with it rebuilds its layout wherever the stages before global
routing give the same content, which every build here and on the second
machine did. The step was not run through a whole release build, through
the ECO stage or on the second machine. Running every multithreaded step
on one thread was not tried, since it would take the flow well past its
5-hour budget.

Later, run route-17 (runs/route-17.rst) ran the option through a whole
build and found that the database read back from the DEF had lost the
routing layer limits, so the routed files above (9fd8aa89...) hold 17
signal segments on M8, above the flow's M7. The scripts now carry the
limits, the tap cells' LOCKED status and the block's properties over and
check them; through them the read-back database is 63e5c999. That build
then stopped in the ECO stage's reroute.

What follows
------------

* The released layout, GDS, netlist, SPEF and views are route-15's, built on
  the project's machine. The committed LEF, Liberty and pin-order files are
  route-15's views.
* ``rebuilt`` holds only where a build reproduces route-15. A build that
  parts from it, as on the second machine, is a different layout that may
  still meet every limit (the second machine's met all but ``rebuilt``), but
  its Liberty is its own.
* The chip team takes the GDS, netlist, SPEF, SDC and views from one build,
  ``build/flow/views/`` after ``make signoff``, and never combines the
  committed Liberty with a GDS from another build.
* The flow now writes the md5 of each stage's output files to
  ``build/flow/hashes/STAGE.md5`` and prints them (``make stage-hashes``
  lists them all), so two builds can be compared stage by stage.
