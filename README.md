# carrier_recovery

`carrier_recovery` is the pilot-aided carrier recovery stage of one lane of a
wideband DVB-S2 demodulator, hardened flat on ASAP7 as a macro that the chip
places eight times in a row. It takes timed, descrambled symbols with pilots
and headers marked, estimates the phase of every pilot block and header and
the frequency between them, smooths the phase over each segment with a
backward and a forward decision-directed recursion, and sends the derotated
symbols on in order. It runs on one clock, `clk_core` at 1.1 GHz (909 ps),
sustains 0.5 data symbols per cycle (550 Msymbol/s) for QPSK to 32APSK, and
holds eight 256x128 SRAM macros. The outline is 414.72 x 105.57 um.

![routed layout](runs/route.png)

The picture is release 1.0's layout (run route-15, `make picture-route`).
Revision 2.0 has no released layout yet.

## Status

**Release 1.1 is the current release.** Revision 2.0 (FREQ in the RTL,
release 1.0's pins, the input stage under its pins, spare cells, a build
that repeats) is in progress and has no passing sign-off verdict.

| Release | Commit | Last commit that builds it | Verdict |
|---|---|---|---|
| 1.0 | 51a30dd (flow 109eb9f, views ddcefed) | 57442f7 | SIGNOFF PASS, `--release` PASS; own layout check fails on 7 s_axis_tuser pins, so not signed off by the requirements' definition |
| 1.1 (ECO 1 on 1.0) | f1208b1 | 57442f7 (`make signoff` builds 1.0, then 1.1) | SIGNOFF PASS, `--release` PASS; same own layout miss |
| 2.0 | none yet | main builds revision 2.0 | not released: route-19 reached a final layout, SIGNOFF FAIL on 32 slew pins; the clock arrival misses release 1.0's by 14 ps |

Revision 2.0, done:

- FREQ (address 30) in `rtl/`, the model, the vectors and the bench; the
  saturation unit bench in the own checks, failing on its two broken
  copies. Bench 15/15, coverage 98.8 % of lines and 98.18 % of branches,
  mutants 28/30 and 18/20 (release 1.0's rates), gate simulation on the
  synthesized netlist: commit 0c1411f, runs/rtl-2.rst. RTL freeze is
  declared again at 0c1411f, for the reason of ECO 1.
- Input stage and framer in a region under the s_axis pins at a fill of
  60 %: every s_axis pin over them after detailed placement, functional
  setup at SS +48.4 ps against +34.5 ps at 45 % (place-8x3, place-8x,
  0d42799, runs/place-8.rst); three m_axis pins at the east end lie
  outside the free streamer.
- 52 spare groups (624 cells, 86.4 um2; 104 scan flip-flops in the
  chains, 2,115 or 2,116 flip-flops a chain) after global placement
  (doc/plan.rst, section Spare cells).
- Thread counts fixed in the Makefile; databases written in an order
  fixed by their content after global placement and before detailed
  routing; GDS and SPEF without dates. Route-18's placement, alone, gave
  place-8x3's files bit for bit, which ran beside another 8-thread job
  (166cbce, runs/route-18.rst), and route-19 on a new machine gave
  route-18's files through detailed routing (beb80f5, runs/route-19.rst).
- Release 1.0's pins and outline: route-19's rebuilt LEF and pin order
  equal the committed ones of release 1.0 byte for byte (beb80f5).
- The region judged on one commit (V2): with it every s_axis pin lies over
  the input stage and framer and functional setup at SS is +48.4 ps after
  detailed placement; without it 4 s_axis_tuser pins lie outside and setup
  is +10.6 ps (place-8v, 068e4dd, runs/place-8.rst).

Revision 2.0, open:

- ECO stage: the whole reroute of 7c961c2 routes clean but leaves 32 slew
  violators at SS (route-19: SIGNOFF FAIL on `electrical` alone among the
  layout checks; slack, routing, DRC, LVS, IR and power passed). The
  second round of b66f30e cleared them (0 slew violators, hold +4.73 ps at
  FF) and took one path to -3.78 ps at SS; the third round of bd2ad01
  brought it to +23.66 ps with one cell changed to SLVT (hold +5.60 ps at
  FF, 0 slew violators; the flow's reading, runs/route-19.rst). On that
  layout `signoff run --only electrical,slack,corners,parasitics` passed:
  setup +23.7 / +263.8 / +315.9 ps and hold +27.2 / +12.9 / +5.6 ps at
  SS / TT / FF in the functional mode, 0 slew and capacitance pins over.
  The rounds ran by hand on route-19's databases with the committed
  commands; no clean build of bd2ad01 has run yet.
- Clock arrival: the mean arrival at the flip-flops is 14.6, 13.8 and
  13.5 ps later than release 1.0's at SS, TT and FF (limit 10 ps; latest
  +5.6 to +8.1 ps, skew 47.7 ps at SS), route-19, beb80f5. It needs a
  faster clock trunk and a new tree, route and ECO.
- Spare distance: 30.5 um from the farthest cell to its nearest spare group
  on route-19's placement, against the own check's 30 um.
- Two clean builds of beb80f5 gave the same files at every stage, the
  final DEF, GDS, netlist, hand-off SPEF, LEF, pins and the nine Liberty
  files included (route-19 and a second build, runs/repeat-1.rst); that
  layout is the one-round ECO's, which fails on slew.
- The boundary-arc comparison with release 1.1's Liberty, the repeat
  comparison on a layout that passes, views, `--record`, `--release`,
  `make signoff` wall time and the integration notes for revision 2.0:
  waiting for a layout that passes.
- Start utilization: revision 2.0's RTL in release 1.0's frozen outline
  gives 54.58 % against 54 +/- 0.5 %; the floorplan check fails on it, and
  CI lists it as a miss (FLOORPLAN_LISTED_MISSES).
- Output pins: three m_axis pins (`m_axis_tdata[0]` to `[2]`) outside the
  streamer's span on route-19's final layout. The own layout rule stays
  pending: the fourth attempt, the input-stage region, covers every s_axis
  pin, and the free streamer still misses three m_axis pins.

## Release 1.0 figures (run route-15, commit 109eb9f)

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS, both modes, SS/TT/FF | SIGNOFF PASS, 28 checks |
| Setup func at SS, TT, FF | no negative slack | +21.4, +260.5, +321.7 ps |
| Hold at SS, TT, FF | no negative slack | +32.0, +18.2, +9.1 ps |
| Clock insertion, skew at SS, TT, FF | 350 ps, 80 ps | 274.0, 224.7, 200.0 ps; 60.0, 52.2, 49.5 ps |
| Static IR drop | 2 % | 1.535 % VDD, 1.640 % VSS |
| Power on the workload at TT | reported | 73.83 mW |
| Cell count | about 50,000 (an estimate) | 73,803 at synthesis (TABLE_ENTRIES = 16) |
| Utilization | 54 % at start | 54.33 %; 56.11 % final |
| Vt mix | SLVT at most 28 % | 5.23 % |
| Routing, DRC, LVS | clean | 0 violations, 0 beyond stock rules, pass |
| Model agreement of the views | 5 ps | within 0.88 ps |
| `make signoff` wall time | 5 h | 2 h 11 min (route-16, a595458) |

Release 1.1 (run eco-1): setup at SS +18.5 ps, everything else as release
1.0 (doc/integration.rst, section Release 1.1). Run histories are in
runs/ (runs/index.rst) and doc/integration.rst.

## Building and testing

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with ASAP7,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy.

The test command, which `.ci/run` calls, is

    make ci

It runs the model checks and regenerates the vectors, the bench, coverage
and mutants through `signoff run --only`, the interlock and FREQ saturation
checks (with the saturation bench's broken copies), the Liberty comparison
seen failing on a bad input, and the flow through placement with the
floorplan and scan check and `signoff run --early`.

`make signoff` builds everything from the RTL to GDS and views at fixed
thread counts, runs `signoff run signoff/carrier_recovery.toml`, the own
checks (`make own-checks`: four-state, layout with spare distance, clock
report against release 1.0's arrival, wrapper margin, scan shift, interlock,
saturation), `make views-check` and `make views-compare`. `make
stage-hashes` lists each stage's md5 for comparing two builds. Build output
goes to `build/`.

## Open items

- Revision 2.0 as listed above.
- The cell count is about 48 % above the specification's estimate at the
  smallest table (doc/plan.rst gives the count by unit).
- Four mutants survive, all argued equivalent (runs/mutants.rst).
- The SRAM macros' timing views are typical only: paths through them,
  power and IR drop are estimates.
- The specification's locked `cells = 100000` is twice the requirement's
  estimate of 50,000; the size figure is judged against 50,000 here.
