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

![layout after the clock tree](runs/cts.png)

The picture is the placed design after the clock tree and its repair (run
`cts-4`, `make picture-cts`): the eight macros stand in pairs facing their
wrapper channels, with the framer, estimator, table, recursions and streamer
in the central region.

## Status

The design is **not signed off**, and no routed GDS exists yet. The
committed flow has been run from an empty build folder through synthesis,
placement with scan stitching, the clock tree and its repair (setup +0.42 ps
and hold +15.0 ps after repair, placement parasitics) and global routing
with no overflow (run route-4). Detailed routing is the time sink: its first
pass takes 59 minutes at 12 threads (90 at 8) and leaves 17,515 violations,
and the second pass runs longer still, so route-4 and route-5 were
stopped in their second pass and route-6, limited to the first pass, was
stopped at 60 % of it (runs/route-4.rst, runs/route-5.rst). The full `signoff run` has therefore not run on a final
layout. Of its checks, those that judge only the netlist (size, structure,
equiv, rtl, crossings, gatesim) pass on the global-routed netlist, and the
bench, coverage and mutant checks pass on the RTL. Figures come from the commit or run that
the table names. CI last passed on a clean clone of afb0282 (`make ci`,
1,625 s).

**RTL freeze.** The RTL is frozen at commit d508c34, the last commit that
changed `rtl/`. The outline frozen with it is 414.72 x 105.57 um. A later RTL
change needs a reason from a report, a review or a failing test.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Bit-exact against the reference model, four constellations and frame-by-frame changes | every beat | 12 of 12 bench runs pass | `make function` (CI), 0268051 |
| Throughput | at least 550 Msymbol/s | 550.0 (103,950 symbols in 207,900 cycles) | bench run `workload`, 0268051 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (four survivors in runs/mutants.rst, one shown equivalent by hand) | `signoff run --only mutants` on the tree of 6786d3a, runs/mutants.rst |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 98.8 % of lines, 98.3 % of branches | `signoff run --only design,bench,coverage` on the tree of 6786d3a |
| No control output unknown after reset (four-state) | none | none in 3 x 9,806 cycles | `make own-fourstate`, 0268051 |
| Cell count | about 50,000 (an estimate) | 73,850 at synthesis (TABLE_ENTRIES = 16); 83,889 after the tree and its hold repair, taps and macros left out | runs/table_entries.rst; cts-4, 9b43859 |
| Outline | 4:1, long edges north and south | 414.72 x 105.57 um (3.93:1), frozen | place-2, 674e185 |
| Utilization | 54 % at start | 54.01 % at start, 54.35 % placed, 58.38 % after the tree and its hold repair | place-2; cts-4, 9b43859 |
| Scan | eight chains, balanced, ending on the north edge | 8 chains of 2,102 and 2,103 flip-flops, traced from scan_in to scan_out, placed and after the tree | `make check-floorplan` on place-2 and cts-4; scan shift simulation passed on place-2 and cts-4 |
| Pins | inputs north, outputs south, each output I/Q bit opposite its input bit, clock at the centre of the north edge | met, 20 of 20 I/Q bits opposite, clock pin 0.016 um from the centre | `make check-floorplan`, place-2 |
| Constraints and taps before routing | `signoff run --early` | SIGNOFF PARTIAL (the best an early run gives), no failure | `make early` (CI), 0268051 |
| Clock insertion delay at SS, TT, FF | at most 350 ps | 373, 290, 242 ps (estimate after the tree, placement parasitics) | cts-4 and route-3 (one tree), runs/route-3.rst |
| Clock skew at SS, TT, FF | at most 80 ps | 59, 44, 36 ps over the 16,821 flip-flops (same estimate) | cts-4 and route-3 |
| Setup at SS after the tree | no negative slack | +0.42 ps worst after repair (placement parasitics) | cts-4, 9b43859 |
| Hold at SS and FF after the tree | no negative slack | +15.0 ps worst (the repair margin) after 7,866 hold buffers, chains reordered by clock net | cts-4, 9b43859 |
| Global routing | no overflow | 0 overflow: 22.64 % of resources and 844,326 um of wire (route-3); 26.22 % and 941,199 um with the layer settings of 8fb01f9 (cts-4, route-4) | route-3; cts-4, 8fb01f9; route-4, 1a79d14 |
| Gate-level simulation of the bench (R1, R2) | every run, synthesized and final netlist | 12 of 12 runs from four starts on the synthesized netlist and on the global-routed netlist of route-4, workload 550.0 Msymbol/s on both; the final layout's netlist not yet | `signoff run --only gatesim`, 81f40ee, runs/route-5.rst |
| Netlist checks (size, structure, equiv, rtl, crossings) | pass | pass on the global-routed netlist of route-4 | runs/route-5.rst |
| Routed timing, DRC, LVS, antennas, static IR drop, power | the specification's limits | not measured: no routed database yet | open |
| Detailed routing | no violation | 17,515 violations after the first pass, 30,294 in route-3 | route-4, route-5 |
| Vt mix | SLVT at most 28 % of cells | 4.5 % of placed cells; 4.24 % after the tree and its repair | `scripts/check_layout.tcl` on place-2; cell count on cts-4 |
| SRAM read against the planned 316 ps (R9) | margin not negative | +434 ps slack at placement, typical-only view (estimate) | place-1 |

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

- No routed GDS and no full sign-off run yet. The first pass of detailed
  routing leaves 17,515 violations (route-4, route-5), down from 30,294 with
  the platform's layer room (route-3), and takes 59 minutes at 12 threads;
  the second pass is slower still. The router must be left far less to
  repair, so the cause of the violations (their layers and places in the
  first pass's report, `make route-summary`) is the next thing to read. One
  suspect is the central region, whose 20 um squares are filled to 0.69 to
  0.77 against 58.4 % over the core (runs/route-5.rst). The flow limits
  detailed routing to its first pass (`DRT_ITERATIONS = 0`, flow/flow.mk)
  until then, and skips antenna repair after it while limited.
- Hold after routing is not known. The ECO stage (flow/eco.tcl) extracts the
  routed database and reports setup and hold at SS and FF; its repair
  (`ECO_REPAIR=1`) has routed cleanly only on a small trial block and is off
  by default. Hold repair on global-route parasitics is skipped.
- Clock insertion delay is 373 ps at SS in the estimate after the tree,
  23 ps over the 350 ps limit; skew is within 80 ps at every corner. Both
  still need the routed, extracted figures (`scripts/clock_report.tcl`).
- The cell count is about 48 % above the specification's estimate at the
  smallest table (runs/table_entries.rst), and the tree, the gate copies and
  the hold buffers bring it to 83,889 (cts-4).
- M7 carries under 1 % of the global-route demand. The horizontal layers
  carry more than twice the vertical demand, since most nets of the wide,
  short outline run east and west, and M3 and M5 take the vertical demand
  with room to spare (runs/route-4.rst). No fix is planned.
- The clock report, the SRAM wrapper margin, the layer-use check and the
  timing checks of the sign-off command have not run on this design, which
  has no routed, extracted database yet; the own scripts have run only on
  small scratch layouts (runs/own_checks.rst). The four-state simulation
  passes at this commit (`make own-fourstate`).
- Four mutants survive (runs/mutants.rst): one argued equivalent by hand
  without a formal proof, three with reasons that have not been tested
  further. The reset run's new cut lands a reset in a window of four cycles,
  which a later timing change in the backward path could move.
- The phase-track ring's write interlock never binds in any bench run or in
  the schedule model: with it tied open every bench run still passes, and the
  two forward slots never read one ring at once, so the second reader's
  compare is not exercised (runs/review-cases.rst).
- About 10 % of each memory wrapper's cells are placed in the central region
  rather than in their channel (runs/place-1.rst).
- The specification's locked `cells = 100000` is twice the requirement's
  estimate of 50,000; the size figure is judged against 50,000 here.
