eco-1: the frequency read-back on release 1.0's layout (release 1.1)
====================================================================

ECO 1 makes register address 30 the read-only register FREQ, the
estimator's frequency register saturated to 12 bits (*Carrier recovery
interface*, section Frequency register). Release 1.0's RTL, model, bench,
constraints and flow stay as they are. The change is three patches in
``eco/`` that make applies to a copy of the tree in ``build/eco1/tree``, and
a script on release 1.0's final database (route-15's ``6_final.odb``,
8500cb93...), ``eco/eco1_layout.tcl``, with its own sign-off configuration,
``signoff/carrier_recovery_eco1.toml``.

Netlist change
--------------

Synthesis of the patched RTL gives 74,647 cells against release 1.0's
73,803, with the same 16,821 registers and no bit 12 to 19 of the reply
queue: the 12-bit value needs no new flip-flop, so the clock tree and the
scan chains stay as released. That netlist is the reference for
equivalence and is not placed. Synthesizing ``cr_table`` alone gives 48 more
cells, so most of the flat netlist's 844 are remapped logic elsewhere.

The script finds, by query, the 20 ``u_estimator.freq_prev`` flops, the 5
``u_table.read_addr`` flops and, for each reply bit, the one net that
reaches the data gates of all five reply queue entries (the released read
value). The flops have only QN, so the new logic reads each register
inverted.

.. list-table::
   :header-rows: 1

   * - Gates
     - Cells
     - Placed near
   * - address 30 decode (``OR4x1``, ``INVx1``, ``OR2x2``, ``INVx1``)
     - 4
     - ``read_addr``
   * - sign buffer and bit 18 to 11 compares (``BUFx2``, 8 ``XOR2x1``)
     - 9
     - ``freq_prev``
   * - out of range (``OR4x1`` twice, ``OR2x2``)
     - 3
     - ``freq_prev``
   * - pass and clamp (``OR2x2``, ``AND3x4``)
     - 2
     - ``freq_prev``, reply gates
   * - bit gates (12 ``NOR2x2``)
     - 12
     - ``freq_prev``
   * - reply gates (11 ``OR3x2``, ``OR2x2``)
     - 12
     - the read value's driver

Each new cell takes the run of abutting filler and decap sites nearest its
anchor, starting at the edge of one of them. Only the fillers and decaps
under it are removed, and the rest of their width is filled again with the
same Vt: 57 removed, 33 added. No release 1.0 cell is moved or sized, and
no legalizer runs. The 79 nets that gained or lost a pin lost their wires
and were routed again (``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``).

Runs
----

The first layout used ``OR3x1`` reply gates and weaker drivers. Its sign-off
read setup +9.6 ps at SS, the reply gate adding 57 ps to the table's select
to queue path, and failed electrical on 29 pins: the clamp net (an
``AND3x1`` driving 11 reply gates across the table, 395 ps of slew against
320) and the sign flop's QN net, whose 10 new loads took it to 334 ps. The
final layout puts a buffer on the sign, drives the clamp with an ``AND3x4``
placed among the reply gates, and uses ``OR3x2`` reply gates and ``NOR2x2``
bit gates. Its detailed routing went 422, 19, 9, 0 in 10 minutes beside
another routing job.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-15)
     - ECO 1
   * - Setup ``func`` SS / TT / FF
     - +21.4 / +260.5 / +321.7 ps
     - +18.5 / +257.5 / +321.4 ps
   * - Hold, both modes, SS / TT / FF
     - +32.0 / +18.2 / +9.1 ps
     - +32.0 / +18.2 / +9.1 ps
   * - Setup ``shift`` SS / TT / FF
     - +5.27 / +5.36 / +5.41 ns
     - +5.27 / +5.36 / +5.41 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - Cells added, removed, sized, moved
     -
     - 42, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 90
   * - Placed cells, utilization
     - 76,921, 56.11 %
     - 76,963, 56.12 %
   * - Router violations, DRC beyond stock rules, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Static drop VDD / VSS
     - 1.535 % / 1.640 %
     - 1.54 % / 1.64 %
   * - Clock insertion SS / TT / FF (own report)
     - 274.0 / 224.7 / 200.0 ps
     - the same
   * - Clock skew SS / TT / FF (own report)
     - 60.0 / 52.2 / 49.5 ps
     - the same
   * - Power at TT
     - 73.83 mW
     - 73.84 mW
   * - Mutants, coverage (lines, branches)
     - 28 of 30, 18 of 20; 98.8 %, 98.3 %
     - 28 of 30, 18 of 20; 98.8 %, 98.2 %

The worst setup path at SS is still the table's select register through the
entry multiplexer to a reply queue entry, now through the reply gate.

Sign-off
--------

``signoff run signoff/carrier_recovery_eco1.toml -j 8 --record``: **SIGNOFF
PASS**, 31 checks passed (antenna, levels and record not applicable), the
figures written to runs/signoff.csv under ``carrier_recovery_eco1``.
``signoff run ... --release`` on the same layout at the commit after the
record: **SIGNOFF PASS**, 32 checks, with the ECO's goals (cells added 42
against at most 48, cells moved, sized and removed 0, nets rerouted 90
against at most 120) and the record's 16 figures among them.

Equivalence of the ECO's final netlist with the resynthesized patched RTL
and ``rtl`` against the patched Verilog pass; frozen holds ports, pins, pin
order, outline, clock tree and placement to release 1.0's database; the
committed LEF and pin order (release 1.0's) equal the rebuilt ones, and the
fault that moves an output pin in the rebuilt LEF fails ``rebuilt``.

The bench on the patched copy passes 15 of 15 items. The same vectors fail
on release 1.0's RTL in every run that reads FREQ (nine runs, each at its
first nonzero reply). Written first on the rule that a read sees the new
value from the last reference beat plus 62, eight runs failed on the
patched RTL at the read one edge earlier; the section was corrected to
count from the beat that ends the run, as review row R19 records.

The own checks on the ECO's layout and the patched RTL pass but for the
layout check, which fails on the seven s_axis_tuser pins as in release 1.0:
four-state, interlock (198 held turns), Vt mix (SLVT 5.23 %), utilization
56.12 %, clock report (as release 1.0), wrapper margin and scan shift (8
chains, 0 errors). The views check passes (pin order, abutment, model
agreement within 0.88 ps with the early arcs), and ``make views-faults`` on
the ECO's views saw every check fail on its broken copy, the early arc
moved by 10 ps among them (-10.24 ps at SS).

In this record the four-state run of the own checks took release 1.0's
vectors. From commit a060e18 on it takes the patched copy's (qpsk: 4,708
input beats against 4,694, the FREQ reads included; no control output
unknown in qpsk, config and reset), and the own checks add the FREQ
saturation bench (``make eco1-saturation``: the patched ``cr_table`` alone,
6,060 reads over the whole 20-bit range of the frequency, 0 errors), which
fails on a truncating copy and on one whose range test is one bit too
narrow. Neither change touches the layout or the sign-off configuration.

Early and late clock-to-output
------------------------------

``scripts/output_spread.tcl`` (run by ``make views`` for each corner, one
OpenSTA session a corner, port conditions of the views) on the ECO's routed,
extracted layout, from ``views/logs/spread_ss.log``:

.. code-block:: text

   spread scan_out[6] rise late 436.931 early 409.450 spread 27.481
   spread scan_out[3] rise late 423.111 early 401.404 spread 21.707
   spread m_axis_tvalid rise late 391.064 early 374.843 spread 16.221
   spread m_axis_tdata[0] rise late 366.713 early 351.068 spread 15.645

Every output spreads by more than 5 ps: 13.6 to 27.5 ps at SS, 10.2 to
19.9 ps at TT and 8.3 to 15.6 ps at FF. The early views carry the earliest
arrival.

``make signoff`` on a clean clone with release 1.0's build folder ran both
sign-offs and rebuilt this layout exactly (run record *both-1*). Not run: a
whole ``make signoff`` of both releases from an empty build folder in one
command. The early-late spread of the outputs is unchanged by
the ECO, which touches no output path.

