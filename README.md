# carrier_recovery

`carrier_recovery` is the pilot-aided carrier recovery stage of one lane of a
wideband DVB-S2 demodulator, hardened flat on ASAP7 as a macro that the chip
places eight times in a row. It takes timed, descrambled symbols with pilots
and headers marked, estimates the phase of every pilot block and header and the
frequency between them, smooths the phase over each segment with a backward and
a forward decision-directed recursion, and sends the derotated symbols on in
order with their ring index and frame tags. It runs on one clock, `clk_core` at
1.1 GHz (909 ps), sustains 0.5 data symbols per cycle (550 Msymbol/s) for
QPSK, 8PSK, 16APSK and 32APSK, and holds eight 256x128 SRAM macros (six segment
buffers, two phase-track rings).

![routed layout](runs/route.png)

The picture is the layout of run `route-15` (`make picture-route`), signal
and clock wires shown and power straps hidden: the eight macros stand in
pairs facing their wrapper channels, with the framer, estimator, table,
recursions and streamer in the central region.

## Status

`signoff run signoff/carrier_recovery.toml` reads **SIGNOFF PASS** (28
checks passed) in both modes at SS, TT and FF on run route-15, the flow of
commit 109eb9f built from an empty build folder, with the hand-off views
renewed from it in commit ddcefed and the verdict recorded in
runs/signoff.csv by commit 51a30dd, which is release 1.0
(runs/route-15.rst). One of the project's own checks fails: the layout
check finds seven s_axis_tuser pins west of the input stage's and framer's
cells. Three different placements missed it (runs/place-5.rst,
place-6.rst, place-7.rst), and it is the one row of signoff/pending. The
requirements call the design signed off when one `make signoff` run gives
SIGNOFF PASS and the project's own scripts pass, so by that definition
**the design is not signed off**. `signoff run --release`, the release
bars, on route-15's layout and the commit that recorded it read SIGNOFF
PASS with 29 checks passed; those bars judge the sign-off command's checks
only. `signoff lock` passes on the repository's copy of the limits.

`make signoff`'s steps took 2 h 18 min (8,273 s) for route-15 on the
project's machine (15 cores, AMD EPYC family 25 model 1): 1 h 29 min to GDS
and views, 31 min of `signoff run`, 15 min of own checks and 2.5 min of
views check. `make signoff` as one command on a clean clone of a595458
(route-16, same machine) rebuilt the same layout and views file for file,
read SIGNOFF PASS with 29 checks and took **2 h 11 min** (7,882 s); it
exits with status 2 because of the own layout check. On a second machine
of the same kind (15 cores, AMD EPYC family 23 model 1) `make signoff` on a
clean clone of 54057af took **3 h 19 min** (11,951 s) and built a
different layout (runs/rebuild-1.rst): every figure agrees up to global
route, but the stage databases differ in internal object order from
placement on, and the detailed router, which repeats exactly on one
database, routes them differently. A global placement run beside other
jobs on the project's machine parted from route-15 in the same way, and
reading the global-route database back from its DEF before detailed
routing made the two route to the same file. The flow has that step as an
option (`ROUTE_FROM_DEF=1`), off by default because it changes release
1.0's routing. The second machine's
sign-off failed `rebuilt` alone (its
Liberty lies about 1 ps from the committed views) and met every other
limit. The committed views therefore hold only for a build that reproduces
route-15; the chip team takes the GDS, netlist, SPEF, SDC and views from
one build (`build/flow/views/`). The flow logs each stage's md5
(`make stage-hashes`) so that two builds can be compared. Figures come from
route-15 unless the table names another run.

`.ci/run` (`make ci`, with the ECO's bench and its saturation bench)
passed on a clean clone of commit 9bff9be on this machine in 598 s with an
empty HOME and nothing else running, and on one of 0b47785 in 653 s beside
the ECO stage of route-17; before the saturation bench it passed on clean
clones of 1a7d1f0 (601 s) and 182305c (663 s).

**RTL freeze.** The RTL is frozen at commit d508c34, the last commit that
changed `rtl/`. The outline frozen with it is 414.72 x 105.57 um. A later RTL
change needs a reason from a report, a review or a failing test.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS, 28 checks passed | `signoff run` on route-15 (109eb9f, record 51a30dd) |
| Bit-exact against the reference model, four constellations and frame-by-frame changes | every beat | 15 of 15 bench items pass | `signoff run` on route-15 |
| Throughput | at least 550 Msymbol/s | 550.0 | bench run `workload`, route-15 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors shown equivalent (runs/mutants.rst) | `signoff run` on route-15 |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 98.8 % of lines, 98.3 % of branches | `signoff run` on route-15 |
| No control output unknown after reset (four-state) | none | none | `make own-checks` on route-15 |
| Cell count | about 50,000 (an estimate) | 73,803 at synthesis (TABLE_ENTRIES = 16), 76,921 placed on the final layout; by unit in doc/plan.rst (engines 55 %) | `signoff run` on route-15 |
| Outline | 4:1, long edges north and south, die at most 43,782 um2 | 414.72 x 105.57 um, 43,782 um2 | `signoff run` on route-15 (goals) |
| Utilization | 54 % at start | 54.33 % at start; 56.11 % on the final layout | route-15 |
| Scan | eight chains, balanced, ending on the north edge | 8 chains of 2,102 and 2,103 flip-flops; the shift simulation of the final netlist shifts every chain in order | `make own-checks` on route-15 |
| Pins | inputs north, outputs south, each output I/Q bit opposite its input bit, clock at the centre of the north edge | met (floorplan check, pin-order file); 7 s_axis_tuser pins lie west of the middle 90 % of the input stage's and framer's cells: missed, three attempts | `make views-check`, own layout check on route-15 |
| Constraints and taps before routing | `signoff run --early` | SIGNOFF PARTIAL (the best an early run gives), no failure | `make ci` on 109eb9f |
| Clock insertion delay at SS, TT, FF | at most 350 ps | 274.0, 224.7, 200.0 ps | `make own-checks` on route-15 |
| Clock skew at SS, TT, FF | at most 80 ps | 60.0, 52.2, 49.5 ps over the 16,821 flip-flops | `make own-checks` on route-15 |
| Clock slew at the registers | at most 60 ps at TT | 45.878 ps | `signoff run` on route-15 |
| Setup, every mode and corner | no negative slack | func: +21.4, +260.5, +321.7 ps at SS, TT, FF; shift: over 5.26 ns; TNS 0 | `signoff run` on route-15 |
| Hold, every mode and corner | no negative slack | +32.0, +18.2, +9.1 ps at SS, TT, FF in both modes | `signoff run` on route-15 |
| Global routing | no overflow | 0 overflow, 23.57 % of resources | route-15 |
| Detailed routing | no violation | 0 after six passes (21 min, 17.3 GB), 0 opens and shorts | `signoff run` on route-15 |
| Gate-level simulation of the bench (R1, R2) | every run, synthesized and final netlist | 24 of 24 runs | `signoff run` on route-15 |
| Netlist checks (size, structure, equiv, rtl, crossings) | pass | pass on the final netlist | `signoff run` on route-15 |
| Electrical (slew, capacitance) | Liberty's limits | 0 pins over in both modes at every corner; worst slew 305.8 ps against 320 ps (SS), capacitance 17.32 fF against 23.04 fF (FF) | `signoff run` on route-15 |
| DRC (the kit's deck) | no class of error beyond a stock block's | 0 markers beyond the stock rules on 93 of 462 windows | `signoff run` on route-15 |
| LVS | every pin on its net | pass | `signoff run` on route-15 |
| Antennas | no violation | not applicable in sign-off (the kit has no antenna rules) | `signoff run` on route-15 |
| Static IR drop | at most 2 % | 1.535 % on VDD, 1.640 % on VSS | `signoff run` on route-15 |
| Power on the workload at TT | reported | 73.83 mW | `signoff run` on route-15 |
| Vt mix | SLVT at most 28 % of cells | 5.23 % of 76,893 cells | `make own-checks` on route-15 |
| SRAM read against the planned 316 ps (R9) | margin not negative | every read path keeps its margin, least 344.4 ps (typical-only macro view, estimate) | `make own-checks` on route-15 |
| Hand-off views | model within 5 ps, pin order, abutment, committed views equal the rebuilt | model agreement within 0.88 ps at SS, TT and FF; pin order and abutment pass; rebuilt 5 of 5 | `make views-check`, `signoff run` on route-15 |
| `make signoff` wall time | at most 5 h | both releases: 2 h 12 min (7,941 s) from an empty build folder on a clean clone, one command, on the project's machine (EPYC family 25); release 1.0 alone: 2 h 11 min (7,882 s); 3 h 19 min (11,951 s) on a second machine (EPYC family 23), which built a different layout; 2 h 18 min (8,273 s) as the sum of route-15's steps | both-2 (68ed7d6), route-16 (a595458), rebuild-1 (54057af), route-15 |

### Release 1.1 (ECO 1)

Release 1.1 adds the read-only frequency register FREQ at address 30
(doc/interface.rst, section Frequency register) as an ECO on release 1.0's
final layout: patches in `eco/` applied to a copy of the tree, and a script
on route-15's final database (`eco/eco1_layout.tcl`, run record
runs/eco-1.rst). `signoff run signoff/carrier_recovery_eco1.toml --record`
on run eco-1 read **SIGNOFF PASS** with 31 checks, recorded by commit
f1208b1, which is release 1.1, and `--release` on it read SIGNOFF PASS
with 32 checks (the ECO's goals and the record among them). The own layout check fails on the same seven s_axis_tuser pins, so
release 1.1 is not signed off by the requirements' definition either.
`make signoff` builds release 1.0 and then ECO 1 (`make eco1-signoff`). On
a clean clone of 68ed7d6 with an empty build folder (run both-2,
runs/both-2.rst), one `make signoff` rebuilt route-15's layout and eco-1's
file for file, read **SIGNOFF PASS** for release 1.0 (30 checks, lock,
rebuilt and record among them) and for ECO 1 (32 checks, frozen, goals and
faults among them), passed both views checks and every own check but the
two layout checks, and took **2 h 12 min** (7,941 s); it exits with status
2 because of those two layout checks. Run both-1 had done the same from
route-15's release build in 1 h 19 min.

| Target | Limit | Release 1.1 (eco-1) | Release 1.0 (route-15) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS, 31 checks; `--release` 32 | SIGNOFF PASS, 28 checks; `--release` 29 |
| Frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement | pass | |
| Cells added, moved, sized, removed | at most 48, 0, 0, 0 | 42, 0, 0, 0 (57 fillers and decaps removed under them, 33 added) | |
| Nets rerouted | at most 120 | 90 | |
| Equivalence with the patched RTL resynthesized, and with the patched RTL | pass | pass | |
| Bench on the patched copy | every beat | 15 of 15 items; the same vectors fail on release 1.0's RTL in the nine runs that read FREQ | 15 of 15 |
| Mutants, coverage | 26 of 30, 14 of 20; 90 % | 28 of 30, 18 of 20; 98.8 % lines, 98.2 % branches | 28 of 30, 18 of 20; 98.8 %, 98.3 % |
| Setup func at SS, TT, FF | no negative slack | +18.5, +257.5, +321.4 ps | +21.4, +260.5, +321.7 ps |
| Hold at SS, TT, FF, both modes | no negative slack | +32.0, +18.2, +9.1 ps | the same |
| Clock insertion, skew at SS, TT, FF | 350 ps, 80 ps | 274.0, 224.7, 200.0 ps; 60.0, 52.2, 49.5 ps | the same |
| Electrical | Liberty's limits | 0 pins over | 0 pins over |
| Routing, DRC, LVS | clean, no error beyond stock | 0 violations; 0 beyond stock; pass | the same |
| Static IR drop | at most 2 % | 1.54 % VDD, 1.64 % VSS | 1.535 %, 1.640 % |
| Power at TT | reported | 73.84 mW | 73.83 mW |
| LEF and pin order | equal to release 1.0's | equal (`rebuilt`) | |
| Model agreement at SS, TT, FF | within 5 ps | -0.88, -0.85, -0.80 ps, early arcs included | -0.88, -0.85, -0.80 ps |
| Output early-late spread at SS, TT, FF | an arc within 5 ps | 14 to 27, 10 to 20, 8 to 16 ps, so the views carry early views (views/eco1/early/) | not in release 1.0's views |

Figures that rest on the fakeram macros' typical-only timing view are
estimates. The workload offers exactly 0.5 data symbols per cycle, so its
throughput figure shows that the block keeps up with the specification's rate,
not how much more it could take; the schedule model gives each recursion
direction 2/3 of a symbol per cycle.

## Building and testing

Tools the project needs, all installed on the project's machines: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, and Python 3 with NumPy.

The test command, which `.ci/run` calls, is

    make ci

It runs the model's own checks (`make model-check`: arithmetic self-check,
constellation check, schedule model), regenerates the vectors and compares
them with the committed ones (`make check-vectors`), runs
`signoff run signoff/carrier_recovery.toml --only lock,design,bench,coverage,mutants`
(`make function`, on four cores beside the flow) followed by the interlock
check (`make own-interlock`) and the ECO configuration's
`--only lock,design,bench` on the patched copy (`make eco1-bench`) and
the FREQ saturation bench with its two broken copies
(`make eco1-saturation eco1-saturation-faults`), the
flow through placement
with its checks (`make place`), the floorplan and scan check
(`make check-floorplan`, which also traces the eight chains) and
`signoff run --early` on the placed database (`make early`).

`make signoff` rebuilds everything from a clean checkout to GDS (`make final`:
synthesis, floorplan, placement with scan stitching, clock tree, routing,
fill, GDS), runs the whole `signoff run signoff/carrier_recovery.toml` in both
modes at every corner, and then the project's own scripts (`make own-checks`):

| Script | Checks |
|---|---|
| `scripts/check_fourstate.sh` | four-state (Icarus) simulation: no control output unknown after reset |
| `scripts/check_layout.tcl`, `scripts/check_floorplan.tcl` | Vt mix (SLVT at most 28 % of cells), utilization, pin sides and order with each output I/Q bit opposite its input bit, M1 use, macro placement, scan chains |
| `scripts/clock_report.tcl` | clock insertion delay and skew at SS, TT and FF from the routed, extracted design, against 350 ps and 80 ps |
| `scripts/check_wrapper_margin.tcl` | margin of the SRAM wrapper read paths against the planned 316 ps macro read |
| `scripts/scan_shift.sh` | scan shift simulation of the final netlist through every chain, failing on a broken or misordered chain |
| `scripts/check_interlock.sh` | bench run review on the RTL with a monitor beside the bench: the run must pass and the phase-track rings' write interlock must hold at least one injection turn (also run by `make ci`) |
| `eco/check_freq_saturation.sh` | ECO 1 only: the patched `cr_table` alone, every read of FREQ against the saturated value over the whole 20-bit range of the frequency (also run by `make ci`) |

Each was seen to fail on a bad input (runs/own_checks.rst), and each fails
when it cannot run. Other targets: `make synth`, `make floorplan`, `make cts`,
`make route`, `make vectors` (writes tests/cases from the model),
`make picture`, `make picture-cts` and `make picture-route`. Build output goes to `build/`.

`make signoff` also builds the hand-off views (`make views`: GDS with fill,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, pin
order) and checks them (`make views-check`: pin order, abutment of eight
copies, model agreement within 5 ps). `make views-commit` copies the LEF,
the Liberty files and the pin-order file into views/, which sign-off holds
to the rebuilt ones; it is run on the layout that is released. After
release 1.0's steps, `make signoff` runs `make eco1-signoff`: the ECO
layout on release 1.0's final database, its views, `signoff run
signoff/carrier_recovery_eco1.toml`, the own checks and the views check on
it (eco/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file; top `carrier_recovery` |
| tb/ | the self-checking bench `carrier_recovery_tb`, the four-state bench with its cell models, and the interlock monitor of `scripts/check_interlock.sh` |
| model/ | bit-exact reference model, DVB-S2 stimulus generator, schedule model |
| tests/cases/ | bench vectors written by `model/make_cases.py` |
| constraints/ | SDC for the modes `func` (909 ps) and `shift` (10 ns), and the flow's SDC |
| flow/ | synthesis, outline, pins, macros, scan, power grid, placement, clock tree and routing settings and scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, review table, integration notes |
| eco/ | ECO 1: patches on release 1.0's RTL, model and bench, the layout script and their make targets |
| views/ | committed hand-off views of release 1.0, and of release 1.1 under views/eco1/ |
| runs/ | run table and run records |

## Open items

- Own layout check (pending in sign-off's list, the release's one open
  row): seven s_axis_tuser pins lie west of the middle 90 % of the input
  stage's and framer's cells (route-15: the pins from 149.8 um, the span
  162.46 to 222.40 um). Three attempts missed: stream pins at half the
  pitch (place-5: every input pin over its unit, but 27 output pins off the
  streamer), the flags east of the clock pin (place-6: inputs pass, 16
  output pins off), and an exclusive fence for the streamer under the
  output pins (place-7: 14 input and 2 output pins off, setup at placement
  -95.9 ps). The streamer and the input stage follow the whole netlist more
  than the pins. The pin order itself passes its check.
- The cell count is 73,803 at synthesis, 48 % above the specification's
  estimate at the smallest table; doc/plan.rst gives the count by unit and
  corrects the planned size.
- Four mutants survive (runs/mutants.rst), all shown equivalent. Mutant 29
  is proved on `cr_track_ring`, and mutant 8 rests on invariants of
  `cr_read_path` proved under stated input conditions (formal/mutants).
  Mutant 106 rests on the same invariants and a hand argument, and mutant 93
  on a hand argument alone. The reset run's cut still lands a reset in a
  window of four cycles, which a later timing change in the backward path
  could move.
- The phase-track ring's write interlock binds in the RTL on one stimulus
  within the input contract (bench run review: frames cut short to 2,590,
  1,390, 750 and 1,750 data symbols, 198 held injection turns), and the run
  fails with the interlock tied open. With standard frames it has never
  bound. A change of about 30 cycles in the relative timing of the two
  passes would let the review run pass without the interlock binding; the
  interlock check (`scripts/check_interlock.sh`, in `make ci` and
  `make own-checks`) then fails, but no stimulus that binds it with other
  timings is in the bench.
- The input contract's segment spacing (5,040 data symbols over five
  successive segments) was derived with the schedule model on sampled
  streams, with 96 data symbols of margin over the smallest safe value; it
  is not a proof. The case generator checks it on every bench case (flush
  is marked as below it), but no bench run drives an overflow at a frame's
  first data symbol.
- Release 1.0's Liberty views give each output's late clock-to-output
  only, so a chip hold check on its outputs is optimistic by 8 to 27 ps
  (doc/integration.rst, section Hand-off views). `make views` now also
  writes early views, and release 1.1 commits them (views/eco1/early/).
  The SRAM macros' timing views are typical only, so paths through them,
  and power and IR drop, are estimates.
- A build can part from route-15 at detailed routing on another machine or
  under another load (runs/rebuild-1.rst), and `rebuilt` then fails on the
  Liberty views alone. The `ROUTE_FROM_DEF=1` option removes the cause:
  three placement databases of different internal order gave one
  read-back database and one routed database (two of them, through the
  corrected scripts below, one read-back database). A whole build with it
  (route-17, runs/route-17.rst) first showed that the DEF dropped the
  routing layer limits (17 segments on M8), which the option now carries
  over with the tap cells' status and the block's properties, checked by a
  summary; both tries then stopped in the ECO stage, whose reroute lost an
  access point on an untouched scan pin (DRT-1231) and did not converge
  after the retry (3 violations), as in route-14. The option stays off;
  release 1.0 and ECO 1 do not use it. ECO 1 starts from the release 1.0
  database of the same build.
- FREQ saturation is not exercised by the block bench, since it needs a
  frequency beyond the input contract. A unit bench of the patched
  `cr_table` alone (`make eco1-saturation`, in `make ci` and the ECO's own
  checks) drives its frequency input over the whole 20-bit range and
  checks 6,060 reads of address 30 against the saturated value, and fails
  on a truncating copy and on one whose range test is a bit too narrow
  (`make eco1-saturation-faults`); the estimator's register itself never
  leaves the contract's range in any bench run.
- About 10 % of each memory wrapper's cells are placed in the central region
  rather than in their channel (runs/place-1.rst).
- The specification's locked `cells = 100000` is twice the requirement's
  estimate of 50,000; the size figure is judged against 50,000 here.
