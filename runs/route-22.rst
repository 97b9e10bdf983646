route-22: release 2.0 rebuilt on a new machine, and the clock report over every sink
=====================================================================================

Route-22 is ``make signoff`` on a fresh clone of 22ce3fc (release 2.0's flow,
5a14d7c, with later documents only) with an empty build folder, on a new
machine of the project's kind (15 cores, AMD EPYC family 25). It started
at 20:52 and ran alone for its first 40 minutes. From 21:31 on it ran at
nice 15 beside the 8-thread build of route-23, with every thread reniced
every 30 seconds.

Files
-----

Every stage wrote the same files as route-20 and route-21 on the project's
earlier machine:

.. list-table:: Stage files (md5, ``make stage-hashes``)
   :header-rows: 1

   * - Stage
     - Files, the same as route-20's
   * - synthesis, floorplan
     - ``1_synth.v`` b59b2b52, ``2_floorplan.odb`` 018690fd
   * - placement
     - ``3_3_place_gp_unordered.odb`` 6ac02d5b, ``3_place.odb`` ba8679fc
   * - clock tree, route
     - ``4_cts.odb`` 830e08fc, ``5_1_grt.odb`` 63cb9b66, ``5_2_route.odb``
       a57fc2d1 (18,242 / 1,774 / 654 / 8 / 1 / 1 / 0)
   * - ECO rounds
     - ``5_4_eco_1.odb`` b2d6606a, ``5_5_eco_2.odb`` f7ec2922 (round 2 met
       DRT-1231 on ``u_streamer.g_word[0].value[63]`` /SI and ran again in
       a second session), ``5_route.odb`` a42d0bba
   * - final
     - ``6_final.odb`` a012aa03, ``6_final.def`` aee069ee, ``6_final.v``
       62a9965a, ``6_final.gds`` e2271004
   * - views
     - Liberty SS 30f0dc38, TT 0497ba04, FF f9e4bdc9; early views f07dd7be,
       e93db5d4, 1d6c5d66; SPEF 6d7893c9

The machine is new but of the same kind as the one that built route-20, so
this is a repeat on a second machine of one kind, not on a different
machine.

Wall time
---------

.. list-table:: Stage end times
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis, floorplan
     - 20:56:36
     - 4
   * - placement
     - 21:05:06
     - 9
   * - clock tree
     - 21:09:42
     - 5
   * - global and detailed route
     - 21:36:54
     - 27
   * - ECO: extraction and round 1
     - 22:16:20
     - 40
   * - ECO round 2 (two sessions)
     - 22:54:44
     - 38
   * - ECO round 3
     - 23:12:19
     - 18
   * - final layout
     - 23:17:39
     - 5
   * - views, ``signoff run``, own checks, views check and comparison
     - 00:00:47
     - 43

Sign-off ``signoff run`` read SIGNOFF PASS, 31 checks (record 16 of 16
against route-20's figures; not applicable: frozen, antenna, levels). The
own checks passed but the layout check, which failed on
``m_axis_tdata[0]`` to ``[2]`` outside the streamer's 116.67 to 201.31 um
as on route-20. ``make views-check`` and ``make views-compare`` passed.
``make signoff`` ended at 00:00:47 with exit 2 from the own layout check,
after 3 h 08 min of wall time (``/usr/bin/time``: peak 19.5 GB), within the
5 h target although the machine was shared for most of it.

The own clock report over every sink
------------------------------------

The clock report of 547a9eb (skew over every sink of ``clk_core``) on
route-22's final layout and SPEF, ``CHECK=strict``, exit 1:

::

    corner   flops     max ps    mean ps     min ps   flop skew        SRAM ps    skew ps
    SS       16961      273.4      252.7      228.5        44.9  150.6 to 167.1      122.8
    TT       16961      222.1      203.8      182.2        39.9  125.2 to 141.2       96.9
    FF       16961      196.4      178.6      157.9        38.5  112.5 to 128.3       83.9
    miss: skew 122.8 ps at SS, skew 96.9 ps at TT, skew 83.9 ps at FF

The build's own ``make own-checks`` ran 22ce3fc's report, which judged the
skew over the flip-flops only.
