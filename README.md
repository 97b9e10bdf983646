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

![release 2.1 routed layout](runs/route-23.png)

Release 2.1's routed layout (run route-23). Release 2.0's is runs/route-20.png
and release 1.0's runs/route.png.

## Releases

| Release | Commit | Last commit that builds it | Verdict |
|---|---|---|---|
| 1.0 | 51a30dd (flow 109eb9f, views ddcefed) | 57442f7 | SIGNOFF PASS, `--release` PASS; own layout check fails on 7 s_axis_tuser pins and the skew over every clock sink is 130.8 ps at SS, so not signed off by the requirements' definition |
| 1.1 (ECO 1 on 1.0) | f1208b1 | 57442f7 (`make signoff` builds 1.0, then 1.1) | SIGNOFF PASS, `--release` PASS; the same own layout and skew misses |
| 2.0 | 6175cab (flow 5a14d7c, views 884b2e1) | 547a9eb | `--record` and `--release` SIGNOFF PASS (route-20); a clean `make signoff` repeated every file on a second machine in 3 h 08 min (route-22); own layout check misses 3 m_axis pins and the skew over every clock sink is 122.8 ps at SS, so not signed off by the requirements' definition |
| 2.1 | 2c04afd (flow 5a8b6d7, views 2a729d5) | main | `--record` and `--release` SIGNOFF PASS (route-23); own layout check misses 3 m_axis pins (pending), so not signed off by the requirements' definition |

**Release 2.1 is the current release**: revision 2.0 (FREQ in the RTL,
release 1.0's footprint, pins and LEF, the input stage and framer under the
input pins, 140 spare flip-flops, 630 spare gates and 70 tie cells in 70
groups, a build that repeats) with the SRAM macros clocked through four
delay buffers, so that the clock skew over every sink is within 80 ps. The
chip re-reads its Liberty, netlist, SPEF and GDS; the LEF, pin order and
scan chains are release 2.0's (doc/integration.rst, section Release 2.1).

## Release 2.1 against the targets

Figures from run route-23 (flow 5a8b6d7, views 2a729d5, `--record` at
2c04afd) unless named.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | `--record`: PASS, 30 checks; `--release` at 2c04afd: PASS, 31 checks, record 16 of 16 |
| Setup, func, SS / TT / FF | no negative slack | +19.1 / +262.8 / +334.3 ps |
| Hold, func, SS / TT / FF | no negative slack | +20.4 / +12.2 / +5.2 ps |
| Setup, shift, SS / TT / FF | no negative slack | +5,287 / +5,377 / +5,425 ps (hold as func) |
| Slew and capacitance | 0 pins over | 0 (worst slew 288 ps at SS, limit 320) |
| Router and DRC deck | 0 | 0 and 0 |
| IR drop VDD / VSS | 2 % | 1.65 / 1.64 % |
| Power, TT, workload | (reported) | 74.14 mW |
| Clock insertion, SS / TT / FF | 350 ps | 272.9 / 222.8 / 197.7 ps (latest sink, a flip-flop) |
| Clock skew over every sink (flip-flop and SRAM clock pins), SS / TT / FF | 80 ps | 58.0 / 51.0 / 48.9 ps (16,961 flip-flops, spares included, and 8 SRAM clock pins at 214.8 / 171.9 / 148.8 ps and later) |
| Mean and latest arrival against release 1.0 | within 10 ps | mean +5.6 / +2.8 / +1.4, latest -1.1 / -1.9 / -2.3 ps |
| Vt mix | SLVT at most 28 % | 5.72 % of 79,926 cells |
| Cells | about 50,000 | 79,184 functional and 840 spare cells (own count, ties and buffers included); 69,735 by sign-off's count |
| Utilization | 70 % | 56.94 % |
| Spare groups, distance to a cell | about 30 um | 28.4 um |
| Input pins over the input stage and framer | all | all s_axis pins (143.29 to 210.19 um) |
| Output pins over the streamer | all | `m_axis_tdata[0]` to `[2]` outside (116.67 to 201.31 um; pending) |
| Pins, pin order, outline, LEF | release 1.0's | equal byte for byte (`rebuilt`) |
| Function | bench, coverage 90 %, mutants | 15 of 15; 98.8 % lines, 98.18 % branches; 28 of 30 and 18 of 20 |
| Same files from two builds | equal | release 2.0: equal at every stage, final DEF, GDS, netlist, SPEF, Liberty (repeat-3, and route-22 on a second machine); release 2.1: equal through ECO round 1 (route-24, stopped there) |
| Start utilization | 54 +/- 0.5 % | 54.58 % (listed miss; revision 2.0's RTL in release 1.0's outline) |
| `make signoff` wall time | 5 h | release 2.0: 3 h 08 min, exit 2 from the own layout check only, SIGNOFF PASS (route-22, clean clone of 22ce3fc, shared for most of the run); release 2.1: not run from an empty build folder |

Run records: runs/route-23.rst, runs/cts-8.rst, runs/route-24.rst, runs/route-22.rst,
runs/route-20.rst, runs/repeat-3.rst; all runs in runs/index.rst. Release
1.0's, 1.1's and 2.0's figures are in doc/integration.rst.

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
report over every clock sink and against release 1.0's arrival, wrapper
margin, scan shift, interlock, saturation), `make views-check` and `make
views-compare`. `make stage-hashes` lists each stage's md5 for comparing
two builds. Build output goes to `build/`.

## Open items

- Release 2.1 has been built once to the end (route-23: placement from
  route-22, whose files equal every earlier build's, and the fourth ECO
  round run from the flow's command line). A clean `make signoff` of it
  (route-24) gave route-23's files through the first ECO round and was
  stopped there, so the whole repeat and its wall time are open.
- Own layout rule: three m_axis pins off the streamer after four attempts
  (signoff/pending). Start utilization 54.58 % (listed miss in CI).
- The ECO stage's second round meets DRT-1231 on one pin and is run again
  in a new session (about 20 minutes lost in route-22 and route-23).
- The cell count is 39 % (sign-off's count) to 58 % (own count) above the
  estimate at the smallest table (doc/plan.rst). Four mutants survive, argued equivalent
  (runs/mutants.rst). The SRAM timing views are typical only, so paths
  through them, power and IR drop are estimates. The locked `cells =
  100000` is twice the requirement's estimate of 50,000; the size figure
  is judged against 50,000 here.
