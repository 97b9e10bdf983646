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

The picture is the layout of run `route-13` (`make picture-route`), signal
and clock wires shown and power straps hidden: the eight macros stand in
pairs facing their wrapper channels, with the framer, estimator, table,
recursions and streamer in the central region.

## Status

The design is **not signed off**. The latest complete run is route-13:
`make signoff` on a fresh clone with an empty build folder, whose layout is
that of the flow of commit 4ad66d4 (runs/route-13.rst). It took 3 h 18 min
on this machine. Detailed routing reached 0 violations after six passes in
36 minutes. `signoff run` read SIGNOFF FAIL with 22 checks passed, among
them slack in both modes at SS, TT and FF, IR drop and power. Routing, DRC
(no marker beyond the stock rules), LVS, clocks and goals failed only
because their pending rows had nothing left under them, and the rows are
removed. Rebuilt failed because the committed hand-off views were still
route-7's, and electrical stayed open on 38 SE pins of long scan_en nets,
2 to 17 ps over the 320 ps slew limit. The project's layout check also fails on seven
s_axis_tuser pins (see Open items). Figures come from route-13 unless the
table names another run.

The flow at the head of main differs from route-13's in the clock stage:
a clock-gate copy's register group is halved while it spans more than
40 um, which route-13's two registers at 59.8 ps of clock slew called for.
Route-14 ran that stage on route-13's placement and routed to 0 violations.
Its ECO, tried with a slew margin of 30 % and hold repair to 15 ps, changed
735 cells, and the reroute stopped with DRT-1231 and then, after a retry,
at 76 violations (runs/route-14.rst). The ECO margins are back at
route-13's values, and the stage now retries after DRT-1231 and fails when
the router leaves a violation. The head of main has not been run to a
layout as a whole. `make ci` passed on a clean clone of commit cdae0cc
(1,477 s, with the flow at 4 threads beside other runs); CI last passed on
c6cd2ef (1,266 s).

**RTL freeze.** The RTL is frozen at commit d508c34, the last commit that
changed `rtl/`. The outline frozen with it is 414.72 x 105.57 um. A later RTL
change needs a reason from a report, a review or a failing test.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Bit-exact against the reference model, four constellations and frame-by-frame changes | every beat | 15 of 15 bench items pass | `signoff run` on route-13 |
| Throughput | at least 550 Msymbol/s | 550.0 | bench run `workload`, route-13 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the four survivors shown equivalent (runs/mutants.rst) | `signoff run` on route-13 |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 98.8 % of lines, 98.3 % of branches | `signoff run` on route-13 |
| No control output unknown after reset (four-state) | none | none | `make own-checks` on route-13 |
| Cell count | about 50,000 (an estimate) | 73,803 at synthesis (TABLE_ENTRIES = 16), 76,126 placed on the final layout; by unit in doc/plan.rst (engines 55 %) | `signoff run` on route-13 |
| Outline | 4:1, long edges north and south, die at most 43,782 um2 | 414.72 x 105.57 um, 43,782 um2 | `signoff run` on route-13 (goals) |
| Utilization | 54 % at start | 54.33 % at start; 55.90 % on the final layout | route-13 |
| Scan | eight chains, balanced, ending on the north edge | 8 chains of 2,102 and 2,103 flip-flops; the shift simulation of the final netlist shifts every chain in order | `make own-checks` on route-13 |
| Pins | inputs north, outputs south, each output I/Q bit opposite its input bit, clock at the centre of the north edge | met (floorplan check, pin-order file); 7 s_axis_tuser pins lie west of the middle 90 % of the input stage's and framer's cells: missed | `make views-check`, own layout check on route-13 |
| Constraints and taps before routing | `signoff run --early` | SIGNOFF PARTIAL (the best an early run gives), no failure | `make early` on exp16 (ce4f6f0) |
| Clock insertion delay at SS, TT, FF | at most 350 ps | 277.4, 227.1, 202.4 ps | `make own-checks` on route-13 |
| Clock skew at SS, TT, FF | at most 80 ps | 55.1, 48.3, 46.3 ps over the 16,821 flip-flops | `make own-checks` on route-13 |
| Clock slew at the registers | at most 60 ps at TT | 59.845 ps | `signoff run` on route-13 |
| Setup, every mode and corner | no negative slack | func: +13.5, +255.4, +323.7 ps at SS, TT, FF; shift: over 5.27 ns; TNS 0 | `signoff run` on route-13 |
| Hold, every mode and corner | no negative slack | +19.4, +9.5, +3.4 ps at SS, TT, FF in both modes | `signoff run` on route-13 |
| Global routing | no overflow | 0 overflow, 23.39 % of resources | route-13 |
| Detailed routing | no violation | 0 after six passes (36 min, 16.6 GB), 0 opens and shorts | `signoff run` on route-13 |
| Gate-level simulation of the bench (R1, R2) | every run, synthesized and final netlist | 24 of 24 runs | `signoff run` on route-13 |
| Netlist checks (size, structure, equiv, rtl, crossings) | pass | pass on the final netlist | `signoff run` on route-13 |
| Electrical (slew, capacitance) | Liberty's limits | 38 SE pins at 322 to 337 ps against 320 ps at SS: missed; capacitance met | `signoff run` on route-13 |
| DRC (the kit's deck) | no class of error beyond a stock block's | 0 markers beyond the stock rules on 93 of 462 windows | `signoff run` on route-13 |
| LVS | every pin on its net | pass | `signoff run` on route-13 |
| Antennas | no violation | not applicable in sign-off (the kit has no antenna rules) | `signoff run` on route-13 |
| Static IR drop | at most 2 % | 1.537 % on VDD, 1.629 % on VSS | `signoff run` on route-13 |
| Power on the workload at TT | reported | 73.67 mW | `signoff run` on route-13 |
| Vt mix | SLVT at most 28 % of cells | 5.24 % of 76,098 cells | `make own-checks` on route-13 |
| SRAM read against the planned 316 ps (R9) | margin not negative | every read path keeps its margin, least 303.7 ps (typical-only macro view, estimate) | `make own-checks` on route-13 |
| Hand-off views | model within 5 ps, pin order, abutment | model agreement within 0.87 ps at SS, TT and FF; pin order and abutment pass; the committed views are route-7's (rebuilt fails) | `make views-check`, `signoff run` on route-13 |
| `make signoff` wall time | at most 5 h | 3 h 18 min (11,898 s) from an empty build folder | route-13 |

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
(`make function`, on four cores beside the flow), the flow through placement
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

Each was seen to fail on a bad input (runs/own_checks.rst), and each fails
when it cannot run. Other targets: `make synth`, `make floorplan`, `make cts`,
`make route`, `make vectors` (writes tests/cases from the model),
`make picture`, `make picture-cts` and `make picture-route`. Build output goes to `build/`.

`make signoff` also builds the hand-off views (`make views`: GDS with fill,
LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, pin
order) and checks them (`make views-check`: pin order, abutment of eight
copies, model agreement within 5 ps). `make views-commit` copies the LEF,
the Liberty files and the pin-order file into views/, which sign-off holds
to the rebuilt ones; it is run on the layout that is released.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file; top `carrier_recovery` |
| tb/ | the self-checking bench `carrier_recovery_tb`, and the four-state bench with its cell models |
| model/ | bit-exact reference model, DVB-S2 stimulus generator, schedule model |
| tests/cases/ | bench vectors written by `model/make_cases.py` |
| constraints/ | SDC for the modes `func` (909 ps) and `shift` (10 ns), and the flow's SDC |
| flow/ | synthesis, outline, pins, macros, scan, power grid, placement, clock tree and routing settings and scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |

## Open items

- Electrical: 38 SE pins on long scan_en nets at 322 to 337 ps against the
  320 ps slew limit at SS in route-13. The ECO stage repaired slew at a
  margin of 10 % on the resizer's own estimate, which runs under the
  extraction there, and its own rerouting took 6.6 ps of FF hold from a
  scan link. With a margin of 30 % and hold repair to 15 ps (route-14) the
  stage changed 735 cells and the reroute did not converge, so the margins
  are back at 10 % and 5 ps. The long scan_en nets need buffering before
  routing. No layout of the head of main has been signed off.
- Clock slew at TT was 59.845 ps against 60 ps in route-13, on two registers
  70 um from the rest of their clock-gate copy's group. The clock stage now
  halves any register group that spans more than 40 um; route-14 routed with
  it, but no sign-off has read its clock slew yet.
- Own layout check: seven s_axis_tuser pins lie west of the middle 90 % of
  the input stage's and framer's cells. Stream pins at half the pitch put
  every input pin over its unit but moved the streamer 27 um west of the
  output pins (runs/place-5.rst), so the change was not taken; a placement
  region for the streamer was not tried.
- The committed hand-off views are route-7's until they are renewed from a
  signed-off layout with `make views-commit`; release 1.0 is not built.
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
  1,390, 750 and 1,750 data symbols, 198 held injections), and the run fails
  with the interlock tied open. With standard frames it has never bound. A
  change of about 30 cycles in the relative timing of the two passes would
  let the review run pass without the interlock binding, and no check
  reports the hold.
- The input contract's segment spacing (5,040 data symbols over five
  successive segments) was derived with the schedule model on sampled
  streams, with 96 data symbols of margin over the smallest safe value; it
  is not a proof. The case generator checks it on every bench case (flush
  is marked as below it), but no bench run drives an overflow at a frame's
  first data symbol.
- About 10 % of each memory wrapper's cells are placed in the central region
  rather than in their channel (runs/place-1.rst).
- The specification's locked `cells = 100000` is twice the requirement's
  estimate of 50,000; the size figure is judged against 50,000 here.
