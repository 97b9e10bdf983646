The project's own checks, each seen to fail
===========================================

Every check that the project writes was run once on a deliberately bad input
and failed, then passed on the real one. The bad inputs were made in scratch
copies, outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Bench (``tb/carrier_recovery_tb.sv``)
     - corrupted expected beat; extra beat; missing beat; reply mismatch;
       beat during reset; cut segment in lossy mode; dropped required frame
     - for example ``cycle 162: symbol tdata ab2e8 tuser 504, expected line
       105: S ab6e8 504 3 0`` and ``BENCH FAIL``; each case failed in both
       Verilator and Icarus
   * - Bench, idle outputs
     - the earlier streamer, which kept the last symbol on ``m_axis_tdata``
       for one cycle when reset cleared ``m_axis_tvalid``
     - ``cycle 9010: idle output not zero: tdata b781e tuser 040``
   * - Arithmetic self-check (``python3 -m model.cr_arith``)
     - ``narrow12`` wrapping instead of saturating
     - ``narrow12(0xFFF80) 0 FAIL`` and ``cr_arith self-check FAILED``, exit 1
   * - Schedule model (``python3 -m model.schedule``)
     - five buffers; B = 2000; two tracks per ring over 120 frames
     - overflow in 7 of 13 cases (and in short 32APSK), exit 1
   * - Flow stage checks (``flow/checks.tcl``)
     - a constraint on a port that does not exist; output delays removed;
       a buffer without supply; overlapping macros
     - STA-0366; 32 unconstrained endpoints; PSM-0069; a macro overlap;
       each failed its make target
   * - Floorplan check (``scripts/check_floorplan.tcl``)
     - ``u_seg2`` turned to face east and ``m_axis_tdata[3]`` moved north
     - five failures (macro order, facing, keep-outs, pin sides, I/Q
       opposition), exit non-zero
   * - Vector comparison (``make check-vectors``)
     - any edited line of a committed vector file
     - ``cmp`` reports the first differing byte and the target fails
   * - Floorplan check, scan chains
     - a placed database with one SI pin of chain 0 moved to the flip-flop's
       own QN
     - ``chain 0: 0 scan loads after 999 flip-flops`` and ``FAIL scan
       chains 8 chains of 999 to 2103, 15718 of 16821 flip-flops``, exit
       non-zero
   * - Four-state simulation (``scripts/check_fourstate.sh``)
     - the streamer without the reset of one output-valid stage; a vector
       file that does not exist
     - ``edge 10: unknown control output: m_axis_tvalid x`` and ``FAIL
       fourstate: a control output is unknown after reset``, exit 1; ``FAIL
       fourstate: tests/cases/nosuch.in not found``, exit 2
   * - Layout check (``scripts/check_layout.tcl``)
     - a database with a third of the LVT cells swapped to SLVT and
       ``m_axis_tdata[3]`` moved north; a routed database with a 12 um M1
       wire added; a missing database
     - ``FAIL vt mix SLVT 36.38 % of 72256 cells (limit 28 %)`` and ``FAIL
       output pins``; ``FAIL M1 routing 1 M1 segments beyond pin access``;
       exit 2 on the missing file
   * - Clock report (``scripts/clock_report.tcl``)
     - a routed database with one flip-flop's clock pin moved onto the root
       net; a missing SPEF; release 2.0's final layout (route-22), whose
       SRAM clock pins are about 100 ps early
     - ``miss: skew 86.5 ps at SS``, exit 1 with ``CHECK=strict``; ``FAIL
       clock: no figures at SS``, exit 2; ``miss: skew 122.8 ps at SS, skew
       96.9 ps at TT, skew 83.9 ps at FF``, exit 1 (it passes on release
       2.1's, route-23)
   * - SRAM wrapper margin (``scripts/check_wrapper_margin.tcl``)
     - the eight wrappers timed at a 350 ps clock
     - ``FAIL wrapper: negative margin`` in seven of them, exit 1
   * - Scan shift simulation (``scripts/scan_shift.sh``)
     - a netlist with chain 2 cut at position 500 (its SI moved to the QN of
       position 498)
     - ``chain 2: 2102 flip-flops, 1165 state errors, 1551 of 2105 scan_out
       bits wrong`` and ``FAIL scan: a chain is broken or out of order``,
       exit 1; the other seven chains stay clean
   * - Interlock binding (``scripts/check_interlock.sh``)
     - bench run qpsk, whose standard frames never bind the interlock, in
       place of run review; a scratch copy of the RTL with the ring's write
       permission tied high
     - ``ring 0 held 0 of 20880 ready injection turns`` and ``FAIL
       interlock: the write interlock held no injection turn in run qpsk``,
       exit 1; ``cycle 64458: symbol tdata 1811a tuser 0c8, expected line
       21190`` and ``FAIL interlock: run review does not pass``, exit 1. On
       the RTL of d508c34 run review passes with ring 0 holding 198 of
       13,523 ready injection turns
   * - Early timing view and its model agreement
       (``scripts/write_views_early.py``, ``scripts/model_agreement.py
       --early``)
     - ``make views-faults``: the earliest arrival of ``m_axis_tdata[3]``
       rise moved 10 ps early in the measurement that writes the early view
       at SS, on ECO 1's views
     - ``over 5 ps: output_early m_axis_tdata[3] rise Liberty 337.86 block
       348.11`` and ``FAIL model agreement``, exit 1
   * - ECO 1 bench vectors (the patched model's FREQ replies)
     - release 1.0's RTL, which reads address 30 as 0, with the patched
       copy's vectors
     - each of the nine runs that read FREQ fails at its first nonzero
       reply, for example qpsk at cycle 2999, ``.exp`` line 1450
   * - DEF round trip summary of ``ROUTE_FROM_DEF=1``
       (``flow/route_def_read.tcl``, ``flow/route_def_summary.tcl``)
     - route-15's global-route database through the two scripts in a
       scratch folder, with the line that sets the upper routing layer
       taken out of ``5_1_grt.restore.tcl``
     - ``route_def_read: the database read from the DEF differs from
       5_1_grt.odb in its summary``, exit 2 (``getMaxRoutingLayer 10``
       against 7); with the line in place the summaries are equal and the
       read-back database is 63e5c999, as in route-17
   * - FREQ saturation bench (``eco/freq_saturation_tb.sv``,
       ``eco/check_freq_saturation.sh``)
     - ``make eco1-saturation-faults``: copies of the patched RTL with
       ``freq_read`` truncating instead of saturating, and with the range
       test on bits 19:12 instead of 19:11
     - ``ERROR: FREQ with 7ffff (524287) at entry 16 read 00fff at entry
       16, expected 007ff`` (4,960 errors in 6,060 reads) and ``ERROR: FREQ
       with 00800 (2048) at entry 7 read 00800 at entry 7, expected 007ff``
       (2,953 errors), each ``FAIL freq saturation``, exit 1; an RTL folder
       without ``cr_table.v`` gives exit 2. On the patched RTL: 6,060
       reads, 3,015 above 2047 and 1,946 below -2048, 0 errors

The summary of the detailed router's violations (``scripts/drc_summary.py``,
``make route-summary``) is a report rather than a check, but it fails on a
report it cannot read. On a report with a ``bbox = garbage`` line it stopped
with ``unparsed line: bbox = garbage``, on a line of other text with
``unparsed line: hello``, both exit 1. An empty report, which the router
writes when nothing is left, gives ``violations 0``. A trial block's report
of 6,029 violations was counted by type, layer and place.

The layer-use and clock-report demonstrations ran on a small routed block of
the flow's own examples, and the wrapper-margin one on a scratch design with
the eight wrappers after the clock tree, because no routed database of this
design existed then. On the routed layout of route-7 the layer-use check and
the wrapper margin pass, and the clock report fails on its limits
(runs/route-7.rst).

Not yet demonstrated: the constellation check (``python3 -m model.check_model``)
is coarse. A sign error of the frequency inside the loop still passes it,
because the phase loop absorbs the error; it catches only clearly broken
results.
