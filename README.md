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

![revision 2.0 routed layout](runs/route-20.png)

Release 2.0's routed layout (run route-20). Release 1.0's is runs/route.png.

## Releases

| Release | Commit | Last commit that builds it | Verdict |
|---|---|---|---|
| 1.0 | 51a30dd (flow 109eb9f, views ddcefed) | 57442f7 | SIGNOFF PASS, `--release` PASS; own layout check fails on 7 s_axis_tuser pins and the skew over every clock sink is 130.8 ps at SS, so not signed off by the requirements' definition |
| 1.1 (ECO 1 on 1.0) | f1208b1 | 57442f7 (`make signoff` builds 1.0, then 1.1) | SIGNOFF PASS, `--release` PASS; the same own layout and skew misses |
| 2.0 | 6175cab (flow 5a14d7c, views 884b2e1) | main | `--record` and `--release` SIGNOFF PASS (route-20); own layout check misses 3 m_axis pins and the skew over every clock sink is 122.8 ps at SS (both pending), so not signed off by the requirements' definition; a clean `make signoff` read SIGNOFF PASS in 5 h 27 min (route-21) |

**Release 2.0 is the current release**: FREQ in the RTL, release 1.0's
footprint, pins and LEF, the input stage and framer under the input pins,
140 spare flip-flops, 630 spare gates and 70 tie cells in 70 groups, and a build that
repeats. The chip re-reads its Liberty, netlist, SPEF and GDS and
regenerates its scan patterns (doc/integration.rst, section Revision 2.0).

## Release 2.0 against the targets

Figures from run route-20 (flow 5a14d7c, sign-off at 6175cab) unless named.

| Target (the specification's) | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | `--record`: PASS, 30 checks; `--release`: PASS |
| Setup, func, SS / TT / FF | no negative slack | +26.8 / +271.7 / +325.6 ps |
| Hold, func, SS / TT / FF | no negative slack | +24.0 / +14.7 / +4.5 ps |
| Setup, shift, SS / TT / FF | no negative slack | +5,273 / +5,366 / +5,417 ps (hold as func) |
| Slew and capacitance | 0 pins over | 0 (worst slew 319 ps at SS, limit 320) |
| Router and DRC deck | 0 | 0 and 0 |
| IR drop VDD / VSS | 2 % | 1.72 / 1.64 % |
| Power, TT, workload | (reported) | 74.11 mW |
| Clock insertion, SS / TT / FF | 350 ps | 273.4 / 222.1 / 196.4 ps (latest sink, a flip-flop) |
| Clock skew over every sink (flip-flop and SRAM clock pins), SS / TT / FF | 80 ps | 122.8 / 96.9 / 83.9 ps, miss (pending): the SRAM clock pins are fed about 100 ps early (150.6 / 125.2 / 112.5 ps); over the 16,961 flip-flops alone 44.9 / 39.9 / 38.5 ps |
| Mean and latest arrival against release 1.0 | within 10 ps | mean +6.9 / +3.8 / +2.3, latest -0.6 / -2.6 / -3.6 ps |
| Vt mix | SLVT at most 28 % | 5.75 % of 78,852 cells |
| Cells | about 50,000 | 78,110 functional and 840 spare cells (own count, ties and buffers included); 69,735 by sign-off's count |
| Utilization | 70 % | 56.69 % |
| Spare groups, distance to a cell | about 30 um | 28.4 um |
| Input pins over the input stage and framer | all | all s_axis pins (143.29 to 210.19 um) |
| Output pins over the streamer | all | `m_axis_tdata[0]` to `[2]` outside (116.67 to 201.31 um; pending) |
| Pins, pin order, outline, LEF | release 1.0's | equal byte for byte (`rebuilt`) |
| Function | bench, coverage 90 %, mutants | 15 of 15; 98.8 % lines, 98.18 % branches; 28 of 30 and 18 of 20 |
| Same files from two builds | equal | equal at every stage, final DEF, GDS, netlist, SPEF, Liberty (repeat-3: route-20 and route-21) |
| Start utilization | 54 +/- 0.5 % | 54.58 % (listed miss; revision 2.0's RTL in release 1.0's outline) |
| `make signoff` wall time | 5 h | 5 h 27 min, exit 2 from the own layout check only, SIGNOFF PASS (route-21, clean clone of 5a14d7c, machine shared); miss |

Run records: runs/route-20.rst, runs/route-21.rst, runs/repeat-3.rst,
runs/cts-7.rst, runs/place-8.rst; all runs in runs/index.rst. Release
1.0's and 1.1's figures are in doc/integration.rst.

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
views-compare`. `make
stage-hashes` lists each stage's md5 for comparing two builds. Build output
goes to `build/`.

## Open items

- `make signoff` within 5 h (route-21: 5 h 27 min on a shared machine;
  round 2 of the ECO loses 32 min to DRT-1231); the second-machine rebuild.
- Own layout rule: three m_axis pins off the streamer after four attempts
  (signoff/pending). Start utilization 54.58 % (listed miss in CI).
- Clock skew over every sink: 122.8 / 96.9 / 83.9 ps at SS / TT / FF
  (signoff/pending). The SRAM clock pins are clocked early so that the
  macro inputs meet hold without delay cells. Fed from a tap (run cts-6a)
  they sat at 202 to 213 ps at SS at global route, within 80 ps of a
  274 ps latest flip-flop, but took 830 hold buffers on their inputs. No
  layout has been finished that way.
- The ECO stage's second round meets DRT-1231 on one scan input and is
  run again in a new session (about 30 minutes lost, runs/route-20.rst).
- The cell count is 39 % (sign-off's count) to 56 % (own count) above the estimate at the
  smallest table (doc/plan.rst). Four mutants survive, argued equivalent
  (runs/mutants.rst). The SRAM timing views are typical only, so paths
  through them, power and IR drop are estimates. The locked `cells =
  100000` is twice the requirement's estimate of 50,000; the size figure
  is judged against 50,000 here.
