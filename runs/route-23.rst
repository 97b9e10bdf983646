route-23: release 2.1, the SRAM clocks through four delay buffers
================================================================

Route-23 builds revision 2.0 with ``SRAM_CLOCK_DELAY=4`` (run cts-8): four
BUFx2 ahead of each SRAM clock buffer, so that the skew over every sink of
``clk_core`` comes within 80 ps. It is the release run of release 2.1.

How it was built
----------------

A clone of 34691e5 got a copy of route-22's build folder at 21:27, once
route-22 had placed (every file through ``3_place.odb`` ba8679fc is the
same as route-20's), and ran ``make cts SRAM_CLOCK_DELAY=4`` and then ``make
views SRAM_CLOCK_DELAY=4`` from 21:31, beside route-22 at nice 15. The
clock stage's setting is part of its input hash, so the stage was built
again and every stage after it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - clock tree
     - 21:36:44
     - ``4_cts.odb`` 86ac2b33; 2,867 hold buffers (route-22: 1,761)
   * - global route
     - 21:45:59
     - ``5_1_grt.odb`` ca5aff93, 0 overflow
   * - detailed route
     - 22:04:45
     - 18,148 / 1,670 / 703 / 8 / 1 / 1 / 0 after 7 passes, ``5_2_route.odb``
       2cfe4bac
   * - ECO round 1
     - 22:33:46
     - the clock root trim and 20 cells; the whole block routed again,
       18,537 / 1,683 / 693 / 8 / 2 / 2 / 0; ``5_4_eco_1.odb`` 960950a4
   * - ECO round 2
     - 23:00:37
     - DRT-1231 on ``u_segment_ctrl.g_desc[0].params[107]`` /SE in the
       first session; the second: 18 cells, 547 nets, 990 / 51 / 18 / 0;
       ``5_5_eco_2.odb`` 117325d1
   * - ECO round 3
     - 23:16:39
     - 3 cells, 108 nets, 114 / 0; ``5_6_eco_3.odb`` 598e74db
   * - ECO round 4
     - 23:38:44
     - ``wire49`` HB1xp67 to BUFx4f, 51 nets, 76 / 0; ``5_route.odb``
       17203f83
   * - final layout
     - 23:44:49
     - ``6_final.odb`` 7032cc1e, ``6_final.def`` 443a20b4, ``6_final.v``
       55d045eb, ``6_final.gds`` 15bc5ec6
   * - views
     - 23:52
     - Liberty SS 64e6d0df, TT eb00fcae, FF ff501ccd; early views 79672cad,
       28e875f2, 0dc02d50; SPEF b07ed3f2; LEF and pin order equal to the
       committed release 1.0 files

The ECO stage then had three rounds. Round 3 ended with two pins over the
slew limit at SS on its own extraction: ``u_seg5.rdata[73]`` /D at 341.9 ps
and ``wire49`` /Y at 340.0 ps (limit 320). ``wire49`` was an HB1xp67, a
delay cell that an earlier round's repair had used as a wire buffer on the
18 fF net from the SRAM of ``u_seg5``, where the path had 479 ps of setup
and 267 ps of hold slack. ``repair_design`` judges slew on its own
estimate and left it. The build was stopped while writing the views, and
5a8b6d7 added a fourth round that gives the driver of each pin over the
limit on the extraction a stronger buffer. The third round's outputs were
renamed to its new file names (``5_6_eco_3.odb`` and ``.spef``) and the
fourth round was run with the command line that make gives for it
(``make -n``); the stage hashes were then brought up to date and the final
layout and views built by ``make views``. A clean build of the release
commit runs all four rounds itself; that build has not been run.

Sign-off
--------

``signoff run signoff/carrier_recovery.toml -D work=build/flow -j 12
--record`` from the project's working copy at 2a729d5, its build folder
linked to this run's: SIGNOFF PASS, 30 checks, 939 s (not applicable:
frozen, antenna, levels, record).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +19.1
     - +20.4
   * - func
     - TT
     - +262.8
     - +12.2
   * - func
     - FF
     - +334.3
     - +5.2
   * - shift
     - SS, TT, FF
     - +5,287, +5,377, +5,425
     - as func

``--release`` at 2c04afd (the recorded figures committed), from 00:13 to
00:31 beside route-24 at nice 10: SIGNOFF PASS, 31 checks, record 16 of 16;
not applicable: frozen, antenna, levels. Release 2.1 is that commit.

Other figures: 0 slew or capacitance pins over (worst slew 288 ps at SS,
``u_seg5.rdata[25]`` /D), router 0, DRC deck 0 (25,973 markers in the 15
rules that stock blocks break), LVS pass, IR drop 1.65 % VDD and 1.64 %
VSS, power 74.14 mW, 69,735 cells by sign-off's count, 732,956 um of wire,
bench 15 of 15, coverage 98.8 % and 98.18 %, mutants 28 of 30 and 18 of 20,
gate simulation 24 of 24.

Own checks and views
--------------------

``make own-checks`` (624 s): four-state, interlock, FREQ saturation, wrapper
margin and scan shift (8 chains of 2,120 and 2,121, 4,243 cycles) pass. The
clock report:

::

    corner   flops     max ps    mean ps     min ps   flop skew        SRAM ps    skew ps
    SS       16961      272.9      251.4      224.6        48.3  214.8 to 224.3       58.0
    TT       16961      222.8      202.8      179.4        43.4  171.9 to 180.9       51.0
    FF       16961      197.7      177.7      155.9        41.8  148.8 to 157.5       48.9
    against release 1.0, ps: SS mean +5.6, max -1.1; TT mean +2.8, max -1.9; FF mean +1.4, max -2.3
    clock tree within every limit at SS, TT and FF

The layout check fails on the pending pin rule, as on route-20:

::

    pass vt mix             SLVT 5.72 % of 79926 cells (limit 28 %), LVT 75358, RVT 0, SLVT 4568
    pass utilization        56.94 % (limit 70 %): cells 13058 um2 and macros 11236 um2 over a core of 42663 um2
    pass input pins         s_axis pins within x 143.29 to 210.19 um, over the input stage and framer
    FAIL output pins        m_axis pins within x 116.67 to 201.31 um, over the streamer {m_axis_tdata[0]} {m_axis_tdata[1]} {m_axis_tdata[2]}
    info cell count         79184 functional cells (ties and buffers included), 840 spare cells in 70 groups
    pass spare distance     28.4 um from a cell at (333.34, 2.02) um to its nearest spare group (limit 30 um)

``make views-check``: model agreement within 5 ps (worst -0.78, -0.73 and
-0.75 ps at SS, TT and FF), pin order and abutment pass. The boundary arcs
against release 2.0 are listed in the integration notes (section Release
2.1).

On the flow's constraints (``5_1_grt.sdc``, no derate), the SRAM inputs
keep +493.7 ps of setup at SS and +8.9 ps of hold at FF, and the SRAM read
into the wrapper register +325.7 ps of setup at SS.
