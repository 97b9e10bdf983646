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

![placed layout](runs/place.png)

The picture is the placed design (run `place-1`, commit given in the table
below): the eight macros stand in pairs facing their wrapper channels, with the
framer, estimator, table, recursions and streamer in the central region.

## Status

The design is **not signed off**. It has been taken through placement; clock
tree, routing, GDS and the full sign-off run have not been run yet. The RTL is
not frozen. Figures below come from commit b3b4d97 (bench, placement, early sign-off), the mutant figures from commit 614bdd1 and coverage from commit ce88ac6.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Bit-exact against the reference model, four constellations and frame-by-frame changes | every beat | 11 of 11 bench runs pass | `signoff run --only lock,design,bench` |
| Throughput | at least 550 Msymbol/s | 550.0 (103,950 symbols in 207,900 cycles) | bench run `workload` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (seven survivors listed in runs/mutants.rst) | `signoff run --only mutants`, commits 614bdd1 and ce88ac6 |
| Coverage of the RTL by the bench | 90 % of lines and of branches | 98.4 % of lines, 97.8 % of branches | `signoff run --only coverage` |
| Cell count | about 50,000 (an estimate) | 73,850 at synthesis, 72,272 placed (TABLE_ENTRIES = 16) | runs/table_entries.rst |
| Outline | 4:1, long edges north and south | 414.72 x 105.57 um (3.93:1) | `place-1` |
| Utilization at start | 54 % | 54.01 % (54.20 % placed) | `place-1`, scripts/check_floorplan.tcl |
| Setup at SS with 5 % OCV, 27 ps uncertainty, scan flip-flops | WNS within 5 % of the period at placement | WNS 0, TNS 0 (worst slack +9 ps, ideal clocks) | `place-1` |
| Pins | inputs north, outputs south, each output I/Q bit opposite its input bit, clock and scan north | met, 20 of 20 I/Q bits opposite | scripts/check_floorplan.tcl |
| Layers | M1 to M7 signals, M8 and M9 power | met at placement | scripts/check_floorplan.tcl |
| Constraints and taps before routing | `signoff run --early` | SIGNOFF PARTIAL (the best an early run gives), no failure | `early` |
| Clock tree: insertion delay 350 ps, skew 80 ps | | not built yet | open |
| Hold at SS and FF, routed timing | | not run yet | open |
| Static IR drop | at most 2 % per rail | not run yet | open |
| Vt mix | SLVT at most 28 % of cells | 4.6 % of placed cells (estimate before the tree) | `place-1` |
| Liberty models within 5 ps of the routed block | | not built yet | open |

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
with its checks (`make place`),
the floorplan and scan check (`make check-floorplan`) and
`signoff run --early` on the placed database (`make early`).

Other targets: `make synth`, `make floorplan`, `make vectors` (writes
tests/cases from the model), `make picture` (the placement picture). Build
output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | hand-written Verilog, one module per file; top `carrier_recovery` |
| tb/ | the self-checking bench, `carrier_recovery_tb` |
| model/ | bit-exact reference model, DVB-S2 stimulus generator, schedule model |
| tests/cases/ | bench vectors written by `model/make_cases.py` |
| constraints/ | SDC for the modes `func` (909 ps) and `shift` (10 ns) |
| flow/ | synthesis, outline, pins, macros, scan swap, power grid and placement settings and scripts |
| scripts/ | the floorplan check and helpers |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |

## Open items

- Clock tree, routing, GDS and the full sign-off in both modes are not done.
  An exploratory run of the flow's stock tree (runs/cts-explore-1.rst) put the
  clock gates on the SRAMs' tree and reached 570 ps of insertion delay and
  399 ps of skew, so the tree needs the designed trunk.
- `scan_en` is one unbuffered net of 16,908 pins until it gets a tree.
- About 10 % of each memory wrapper's cells are placed in the central region
  rather than in their channel (runs/place-1.rst); timing still meets.
- The cell count is about 48 % above the specification's estimate at the
  smallest table; see runs/table_entries.rst.
- Seven mutants survive (runs/mutants.rst).
- Scan chains are not stitched yet: every flip-flop is a scan flip-flop, and
  the scan ports are declared, with `scan_out` tied low.
- The specification's locked `cells = 100000` is twice the requirement's
  estimate of 50,000; the size figure is judged against 50,000 here.
