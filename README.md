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

![revision 2.0 routed layout](runs/route-19.png)

Revision 2.0's last final layout (run route-19, commit bd2ad01's ECO
rounds on beb80f5's build). Release 1.0's layout is runs/route.png.

## Releases

| Release | Commit | Last commit that builds it | Verdict |
|---|---|---|---|
| 1.0 | 51a30dd (flow 109eb9f, views ddcefed) | 57442f7 | SIGNOFF PASS, `--release` PASS; own layout check fails on 7 s_axis_tuser pins, so not signed off by the requirements' definition |
| 1.1 (ECO 1 on 1.0) | f1208b1 | 57442f7 (`make signoff` builds 1.0, then 1.1) | SIGNOFF PASS, `--release` PASS; same own layout miss |
| 2.0 | none yet | main builds revision 2.0 | no verdict yet (below) |

**Release 1.1 is the current release.** Revision 2.0 (FREQ in the RTL,
release 1.0's pins, the input stage under its pins, spare cells, a build
that repeats) has no layout with a full sign-off run yet. Its current flow
(0dc1c3e) meets the clock-arrival target after the ECO stage's first round,
and the second round's reroute stalls at 56 violations (route-20).

## Revision 2.0 against the targets

| Target (the specification's) | Limit | Measured (run, commit) |
|---|---|---|
| Sign-off | SIGNOFF PASS | not run in full on a passing layout; route-19's third ECO round: `--only electrical,slack,corners,parasitics` PASS (route-19, bd2ad01) |
| Setup, func, SS / TT / FF | no negative slack | +23.7 / +263.8 / +315.9 ps (route-19, bd2ad01) |
| Hold, func, SS / TT / FF | no negative slack | +27.2 / +12.9 / +5.6 ps (route-19, bd2ad01) |
| Slew and capacitance | 0 pins over | 0 (route-19, bd2ad01) |
| Clock arrival against release 1.0 (mean, latest) | within 10 ps | route-19: mean +14.6 / +13.8 / +13.5 ps, miss (beb80f5); route-20 after ECO round 1: mean +6.8 / +3.7 / +2.2, latest -2.0 / -3.6 / -3.7 ps at SS / TT / FF, pass (ae307ff) |
| Clock insertion and skew, SS / TT / FF | 350 ps, 80 ps | 272.0 / 221.1 / 196.3 ps; 43.5 / 38.8 / 38.4 ps (route-20 after round 1, ae307ff) |
| Spare groups, distance to a cell | about 30 um | 70 groups, 840 cells; 28.4 um at placement (route-20, 7033b4a) |
| Input pins over the input stage and framer | all | all s_axis pins (route-20 placement, 7033b4a) |
| Output pins over the streamer | all | `m_axis_tdata[0]` to `[2]` outside (route-20 placement; pending) |
| Pins, pin order, outline | release 1.0's | LEF and pins equal byte for byte (route-19, beb80f5) |
| Same files from two builds | equal | equal at every stage through the final layout and views (repeat-1, beb80f5); route-20 and a second clean build equal through ECO round 1, whose extraction differs only in its `*DATE` line (7033b4a, ae307ff) |
| Start utilization | 54 +/- 0.5 % | 54.58 % (listed miss; revision 2.0's RTL in release 1.0's outline) |
| `make signoff` wall time | 5 h | not measured in one run yet |

Run records: runs/route-19.rst, runs/route-20.rst, runs/cts-7.rst,
runs/repeat-1.rst, runs/place-8.rst; all runs in runs/index.rst. Release
1.0's and 1.1's figures are in doc/integration.rst (sections Sign-off of
route-15 and Release 1.1).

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
floorplan and scan check and `signoff run --early`. The floorplan check's
start utilization is a listed miss there, still printed FAIL.

`make signoff` builds everything from the RTL to GDS and views at fixed
thread counts, runs `signoff run signoff/carrier_recovery.toml`, the own
checks (`make own-checks`: four-state, layout with spare distance, clock
report against release 1.0's arrival, wrapper margin, scan shift, interlock,
saturation), `make views-check` and `make views-compare`. `make
stage-hashes` lists each stage's md5 for comparing two builds. Build output
goes to `build/`.

## Open items

- Revision 2.0: the ECO stage's second round, whose reroute stalls at 56
  violations after a DRT-1231 retry (route-20); then a final layout of the
  current flow, its views, `--record`
  and `--release`, the boundary-arc comparison with release 1.1, the
  repeat comparison of two builds on that layout, and `make signoff` wall
  time in one run.
- Own layout rule: three m_axis pins off the streamer after four attempts
  (signoff/pending).
- The cell count is about 48 % above the specification's estimate at the
  smallest table (doc/plan.rst). Four mutants survive, argued equivalent
  (runs/mutants.rst). The SRAM timing views are typical only, so paths
  through them, power and IR drop are estimates. The locked `cells =
  100000` is twice the requirement's estimate of 50,000; the size figure
  is judged against 50,000 here.
