route-20: revision 2.0 with two clock roots, the root trim and the 24 um spare grid
==================================================================================

Route-20 is ``make signoff`` on a fresh clone of 7033b4a with an empty build
folder, started at 22:51 together with a second fresh clone of the same commit and an empty
build folder running ``make views`` at ``nice 10`` beside it (run
repeat-2). 7033b4a gives the tree a root buffer for each half of the spine
(run cts-7) and the spare grid a pitch of 24 um.

Through detailed routing
------------------------

.. list-table:: Stage files (md5, ``make stage-hashes``), the same in both builds
   :header-rows: 1

   * - Stage
     - Files
   * - synthesis
     - ``1_synth.v`` b59b2b52 (route-19's)
   * - floorplan
     - ``2_floorplan.odb`` 018690fd (route-19's)
   * - placement
     - ``3_3_place_gp_unordered.odb`` 6ac02d5b (route-19's: global
       placement is unchanged), ``3_place.odb`` ba8679fc
   * - clock tree
     - ``4_cts.odb`` 830e08fc: 32 taps, 149 branches, 512 leaf buffers,
       640 clock-gate copies, two roots
   * - global and detailed route
     - ``5_1_grt.odb`` 63cb9b66, 0 overflow; detailed routing 18,242 /
       1,774 / 654 / 8 / 1 / 1 / 0 after 7 passes (29 min);
       ``5_2_route.odb`` a57fc2d1

The placement holds 70 spare groups of 12 cells on 14 columns and 5 rows
(840 cells, 116.3 um2). The own layout check on ``3_place.odb``: spare
distance 28.4 um (from a cell at (333.34, 2.02) um, under the macro pair
``u_trk1``/``u_seg3``; limit 30 um), every s_axis pin over the input stage
and framer (143.50 to 210.63 um), ``m_axis_tdata[0]`` to ``[2]`` outside
the streamer's 116.67 to 201.23 um, SLVT 4.24 %, utilization 55.28 %.

Before the ECO stage the flow's extraction read setup +23.47 ps at SS, hold
+10.66 ps at FF, 49 slew pins and no capacitance pin over.

The clock came out too early
----------------------------

The own clock report on ``5_2_route.odb`` with the ECO stage's extraction
(``5_4_eco_before.spef``):

.. list-table:: Clock arrival at the 16,961 flip-flops before the ECO stage (ps)
   :header-rows: 1

   * - Corner
     - Latest
     - Mean
     - Earliest
     - Skew
     - Against release 1.0 (mean, latest)
   * - SS
     - 251.3
     - 231.9
     - 205.9
     - 45.5
     - -13.9, -22.7
   * - TT
     - 204.2
     - 186.0
     - 162.5
     - 41.7
     - -14.0, -20.5
   * - FF
     - 180.2
     - 161.9
     - 139.2
     - 40.9
     - -14.4, -19.8

The two roots gained 28.5 ps on the mean at SS against route-19, where
cts-7's estimates gave 10.7 (M6) to 16.5 ps (M5): the routed single-root
net had been slower than either estimate, and its two halves route as two
short clean nets. Both builds were stopped in the ECO stage's first round
(at 00:33), and ae307ff puts one BUFx24 between ``clk_core`` and the two
roots in that round (``flow/eco.tcl``), sized with the probe's ``delay``
mode on this run's ``4_cts.odb``:

.. list-table:: Trim cell on the placement estimate (M6), this run's tree (ps)
   :header-rows: 1

   * - Cell
     - SS mean shift
     - TT
     - FF
   * - BUFx24
     - +16.9
     - +13.7
     - +12.4
   * - BUFx12f, BUFx8, BUFx6f
     - +10.3, +15.2, +10.1
     - 
     - 
   * - BUFx4f, BUFx3, BUFx2
     - +13.1, +15.4, +21.5
     - 
     - +12.7 (BUFx2)

From the routed arrivals above, the shift has to lie between +12.7 and
+23.9 ps at SS, +10.5 and +24.0 at TT and +9.8 and +24.4 at FF for both the
mean and the latest arrival to stay within 10 ps of release 1.0's. The
trim moves every flip-flop and SRAM clock pin by the same amount, so no
path inside the block changes, and the port budgets, which count from the
mean arrival, move with it. The clock pin drives one cell again, as in
release 1.0.

Both builds were then resumed at 00:35 from their detailed routing with
ae307ff (``git pull`` in each tree; every earlier stage's inputs are
unchanged, so the stages were kept).

The ECO stage
-------------

Round 1 (ae307ff, both builds): the trim buffer and 24 repairs (20 slew
pins at SS among them), 25 cells changed; the whole block routed again,
19,205 / 1,476 / 658 / 3 / 0 violations after 5 passes, no DRT-1231;
``5_4_eco_1.odb`` b2d6606a in both builds. Its own extraction read setup
+4.89 ps at SS, hold -1.44 ps at FF and 20 slew pins, for rounds 2 and 3.

.. list-table:: Clock arrival after round 1, own clock report on ``5_4_eco_1.odb`` and its extraction (ps)
   :header-rows: 1

   * - Corner
     - Latest
     - Mean
     - Earliest
     - Skew
     - Against release 1.0 (mean, latest)
   * - SS
     - 272.0
     - 252.6
     - 228.5
     - 43.5
     - +6.8, -2.0
   * - TT
     - 221.1
     - 203.7
     - 182.2
     - 38.8
     - +3.7, -3.6
   * - FF
     - 196.3
     - 178.5
     - 157.9
     - 38.4
     - +2.2, -3.7

The trim moved the flip-flops by +20.7 ps at SS (the estimate said +16.9),
and the report passed at every corner: "clock tree within every limit at
SS, TT and FF". The SRAM clock pins arrive at 150.6 to 167.1 ps at SS.

Round 2 changed 74 cells and routed the nets of 688 neighbours again (1,366
nets), and the router stopped on DRT-1231 at
``u_streamer.g_word[0].value[63]$_DFF_P_/SI`` in both builds. The stage's
retry, which clears that pin's neighbourhood and routes again, could not
find the pin: the error that ``detailed_route`` raises holds only
"DRT-1231", and the message that names the pin goes to the log. The stage
stopped with "unparsed router failure" (``make signoff`` exit 2, 02:06).
0dc1c3e keeps the router's messages around ``detailed_route``
(``utl::teeStringBegin``) and takes the failure from the message that names
the pin. Rounds 2 and 3 then ran by hand in both trees with 0dc1c3e, with
the command lines of ``flow/flow.mk``'s ``eco_round`` (from 02:14), since
``make`` would have run the whole stage, round 1 included, again.

Run repeat-2, the second build (``make views`` at ``nice 10``, started with
route-20 and resumed and run by hand the same way), gave the same file at
every stage through ECO round 1: every ``make stage-hashes`` line through
``5_2_route.odb`` a57fc2d1, and ``5_4_eco_1.odb`` b2d6606a. Its round-1
extraction ``5_4_eco_1.spef`` differs from route-20's only in the
``*DATE`` line that the flow's extraction writes (the hand-off SPEF of
``make views`` carries none).

Round 2 with 0dc1c3e (both builds, the same at every step): 74 cells
changed, 688 neighbours, 1,366 nets routed again; DRT-1231 on
``u_streamer.g_word[0].value[63]$_DFF_P_/SI`` again, now read by the
retry, which removed the wires of the 62 nets around that cell and routed
again. The router then went 2,075 / 115 / 2,215 / 178 / 107 / 56 and stayed
at 56 violations for the remaining passes of 20; the nets named in the
report (32) lost their wires and were routed again twice, each time back to
56 (304 / 89 / 69 / 56 ...). The 56, on the last pass before the first
clearing:

.. list-table:: Round 2's violations that did not clear
   :header-rows: 1

   * - Type
     - M2
     - M3
     - V3
     - V5
     - M6
   * - cut spacing
     - 0
     - 0
     - 2
     - 4
     - 0
   * - end of line, EOL keep-out
     - 2, 9
     - 1, 2
     - 0
     - 0
     - 1, 3
   * - metal spacing, short
     - 1, 2
     - 6, 1
     - 0
     - 0
     - 4, 3
   * - recheck
     - 11
     - 4
     - 0
     - 0
     - 0

Both runs were stopped at 03:38, in the clearing's second pass, as not
converging.

Reading of the round-2 log (the log of build C1 as kept on the build
machine; the DRC report itself was deleted by the next pass, so the
markers' places were not read): the first ``detailed_route`` of the round
stopped with DRT-1231 in pass 2 at 60 %, where it counted 56 violations.
Every later ``detailed_route`` in that session began its first pass with
those 56 counted at 10 % and 20 %, before any of its workers had run (the
first call of the round began at 0), and ended at 56 after passes whose
workers took no time. The clearing passes removed the wires of the 32
nets that the report named, and each reroute again came back to exactly 56.
So the router carries the markers of the run that raised the error into
the later runs of the same session, and no worker owns them. Whether they
also stand in the layout was not checked; no database of that state was
written.

Fix (5a14d7c): a round that meets DRT-1231 writes the named pin to its
pin file and stops; make runs the round again from its input in a new
session (up to four sessions, a log each), where the cells within 1.08 um
of each listed pin have their nets routed again as well. Each DRC report
is kept (``.1``, ``.2``, ``.3``) before the nets it names are cleared.

Rounds 2 and 3 with the fix
---------------------------

On build C1's databases (round 1's ``5_4_eco_1.odb`` b2d6606a, made with
ae307ff), rounds 2 and 3 were run with 5a14d7c's commands for those rounds
(as printed by ``make -n`` on 5a14d7c), from 04:17.

Round 2, session 1 (04:17 to 04:47): before it, setup +4.89 ps at SS, hold
-1.44 ps at FF, 20 slew pins. The repair: 9 slew nets (7 buffers, 3 cells
resized) and 64 hold buffers, 74 cells changed, the nets of 688 cells
beside them cleared, 1,366 nets to route. Detailed routing stopped in pass
2 with DRT-1231 on ``u_streamer.g_word[0].value[63]$_DFF_P_/SI``, as in
the first try; the pin went to ``5_5_eco_pins.txt``.

Round 2, session 2 (04:47 to 05:24): the same repair (74 cells, the same
counts), plus the 32 cells within 1.08 um of that pin, 1,428 nets to
route. Detailed routing: 2,159 / 122 / 51 / 5 / 5 / 0 violations in six
passes (20 min 42 s), no DRT-1231. After it: setup +26.85 ps at SS, hold
+4.38 ps at FF, 0 slew and capacitance pins; ``5_5_eco_2.odb`` f7ec2922.

Round 3 (05:24 to 05:58): 4 hold endpoints below the 5 ps margin, 4 hold
buffers; the nets of 78 cells beside them cleared, 220 nets to route;
487 / 28 / 20 / 0 violations in four passes (19 min), no DRT-1231. After
it: setup +26.85 ps at SS, hold +4.46 ps at FF, 0 slew and capacitance
pins (the flow's extraction); ``5_route.odb`` a42d0bba. The final layout
and the views were then built by ``make views`` on that tree (C1, at
5a14d7c).

Final layout and views (C1, 5a14d7c)
------------------------------------

``make views`` on that tree (05:58 to 06:19): ``6_final.odb`` a012aa03,
``6_final.def`` aee069ee, ``6_final.v`` 62a9965a, ``6_final.gds``
e2271004; views: Liberty SS 30f0dc38, TT 0497ba04, FF f9e4bdc9, early SS
f07dd7be, TT e93db5d4, FF 1d6c5d66, hand-off SPEF 6d7893c9, netlist and
GDS equal to the final files. The rebuilt LEF (3f7dbc4e) and pin order
(d5a98197) equal release 1.0's (ddcefed) byte for byte. Committed by
``make views-commit`` in 884b2e1.

Own checks (``make own-checks``, 06:28 to 06:58, 30 min):

- four-state, interlock, FREQ saturation, wrapper margin: pass;
- clock report: insertion (latest) 273.4 / 222.1 / 196.4 ps, mean 252.7 /
  203.8 / 178.6 ps, skew 44.9 / 39.9 / 38.5 ps at SS / TT / FF over 16,961
  flip-flops (spares included); against release 1.0 mean +6.9 / +3.8 /
  +2.3 ps, latest -0.6 / -2.6 / -3.6 ps: pass;
- layout: SLVT 5.75 % of 78,852 cells, utilization 56.69 %, 78,110
  functional cells and 840 spare cells in 70 groups, spare distance
  28.4 um (pass), s_axis pins 143.29 to 210.19 um all over the input stage
  and framer (pass), ``m_axis_tdata[0]`` to ``[2]`` outside the streamer's
  116.67 to 201.31 um (FAIL, the pending row);
- scan shift: 16,961 flip-flops in 8 chains of 2,120 (one of 2,121),
  4,243 shift cycles, 0 state errors, 0 scan_out bits wrong: pass.

``make views-check`` passed (06:58 to 07:04). ``make views-compare``
against release 1.1: the same 320 arcs at each corner; the moves are in
the integration notes, section Revision 2.0.

Sign-off
--------

``signoff run signoff/carrier_recovery.toml -D work=build/flow -j 8
--record`` from the project's working copy on C1's build folder, at 884b2e1
(06:29 to 07:19, beside the clean build D1 of run route-21 and at nice
10): **SIGNOFF PASS**, 30 checks passed (lock, rebuilt 8 of 8, faults,
goals among them); not applicable: frozen, antenna, levels, record (14
figures written to runs/signoff.csv, committed in 6175cab).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS / TT / FF
     - +26.8 / +271.7 / +325.6 ps
     - +24.0 / +14.7 / +4.5 ps
   * - shift
     - SS / TT / FF
     - +5,273 / +5,366 / +5,417 ps
     - +24.0 / +14.7 / +4.5 ps

Slew and capacitance 0 pins over (worst slew 319 ps at SS against 320);
routing 0 violations, 0 opens, 0 shorts; DRC deck 0 (258 rules, 93 of 462
windows); LVS pass; IR drop 1.72 % on VDD and 1.64 % on VSS (limit 2 %);
power 74.11 mW at TT on the workload; 69,735 cells by sign-off's count
(buffers and ties aside); equivalence of 16,911 registers and 32 outputs;
bench 15 of 15; coverage 98.8 % of lines, 98.18 % of branches; mutants
28 of 30 and 18 of 20; gate simulation 24 of 24; clock port skew 8.6 ps
at SS (limit 45.5).

``signoff run signoff/carrier_recovery.toml -D work=build/flow -j 8
--release`` at 6175cab (07:20 to 08:08, beside route-21, nice 10):
**SIGNOFF PASS**, 31 checks passed, record 16 of 16 against the figures
that ``--record`` wrote; not applicable: frozen, antenna, levels. The same
figures as the recorded run. Release 2.0 is 6175cab.
