Design review
=============

The specification was reviewed before any design work in three separate
passes, apart from its writing, each given only the requirements and the
specification. Each looked for one kind of failure (ordinary operation,
limits, errors and mode changes, and budgets), worked concrete cases through
the specification and reported only the faults that a failing case showed.
The specification was then fixed as the table records. A second review of
the specification, against the same requirements, gave rows R12 to R14.
Rows R15 to R17 come from the layout runs and the bench work after the RTL
freeze. Rows R18 to R23 come from the review of ECO 1, the frequency
read-back of release 1.1, and from its runs. Rows R24 to R28 come from the
review of revision 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 31 28

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Two slots at four cycles a step give exactly 0.5 symbol per cycle, and
       a 360-symbol segment costs a slot as long as a 1,440-symbol one. Short
       32APSK frames ran at 0.375, and 16APSK normal frames overloaded one
       slot.
     - critical
     - The step closes in three cycles, giving 2/3 symbol per cycle per
       direction. Segments go to the first free slot, and each phase-track
       buffer is a ring of 2,560 phases in which a backward pass can run
       ahead of the combiner.
     - schedule model (model/schedule.py) and bench run workload
   * - R2
     - With four-cycle passes a short 32APSK frame holds its first buffer for
       at least 14,332 cycles, so seven segment buffers were needed.
     - critical
     - The three-cycle step of R1 shortens both passes, and six buffers
       suffice for every frame type and mix.
     - schedule model (model/schedule.py) and bench run workload
   * - R3
     - A legal burst of 3,000 back-to-back beats of 8PSK normal frames needs a
       seventh buffer, and the input cannot be held off.
     - major
     - The input contract bounds the data symbols in any ``n`` cycles to
       ``n/2 + B``, with B from the schedule model.
     - bench runs workload and overflow
   * - R4
     - The output tags need 11 bits against ``m_axis_tuser[9:0]``.
     - minor
     - ``m_axis_tuser[10:0]``.
     - interface tables; tag checks in every bench run
   * - R5
     - A loop phase of 0xFFF80 rounds to 4,096 in 12 bits, and wrapping gives 0
       where rounding half up with saturation gives 4,095.
     - minor
     - Narrowing to 12 bits rounds half up and saturates. Sums of phases
       still wrap.
     - bench run errors (phases within one 12-bit step of a full turn) and
       the model's own check
   * - R6
     - Reads arriving during a long output burst wait in a reply queue of no
       stated depth.
     - minor
     - Reply edges follow a fixed rule, which bounds the outstanding reads
       (*Carrier recovery interface*, section Read replies). A read beyond
       the bound sets DROPPED and gets no reply.
     - bench run config
   * - R7
     - A frame start in the cycles before the internal reset ends is lost,
       and the whole frame is discarded.
     - minor
     - The input passes through as many registers as the reset tree, so a
       beat in the first cycle after reset is accepted.
     - bench run reset
   * - R8
     - A frame's last segment waits for the next header, so when traffic
       stops it and its buffer are held without limit.
     - minor
     - A flush command closes the waiting segment from its opening reference
       alone, with the error tag.
     - bench run flush
   * - R9
     - The macro read was budgeted at 240 ps (typical plus 10 %), but the
       kit's cells slow 1.38 to 1.45 times from TT to SS.
     - minor
     - The read is budgeted at 316 ps, and figures that rest on the
       typical-only view are marked as estimates.
     - wrapper path slack against the planned 316 ps read, from placed
       timing now and routed timing later (runs/)
   * - R10
     - With 350 ps of insertion delay a late output register seemed to leave
       about 80 ps to the pin.
     - minor, no change
     - None. Port budgets count from the mean clock arrival, to which the
       chip balances the copies. Reply and tag multiplexing sits ahead of the
       output registers.
     - sign-off port budget checks with at_mean_arrival (signoff sdc and
       slack)
   * - R11
     - The outline was sized before its cell area was known. A 16-entry table
       gives 51.7 % and scan flip-flops 56.5 % at a fixed outline.
     - minor
     - The outline is sized once ``TABLE_ENTRIES`` is set, with scan
       flip-flop areas counted, and frozen at RTL freeze.
     - floorplan check script (utilization with scan flip-flop areas)
   * - S1
     - Two tracks per phase-track ring fall behind on a steady stream of
       short 32APSK frames. Found after the review by the schedule model,
       not by the reviewers.
     - major
     - Three tracks per ring (*Carrier recovery block*, section Phase-track
       rings).
     - schedule model (model/schedule.py) with RING_TRACKS = 3, and bench
       run workload
   * - R12
     - A frame start arrives between the words that rewrite its entry, so its
       snapshot mixes old and new values. The case assumed a packet of six
       words per entry, but a write carries one register in a header and one
       data word.
     - minor
     - None in the design. A write acts at its data word, so a frame start
       between header and data word uses the old value and the next frame
       the new one. The outcome is now stated for both orders (*Carrier
       recovery interface*, section Requests that meet).
     - bench run review
   * - R13
     - Back-to-back 16APSK normal frames put a third track into a ring while
       the two before it are unread, and an interlock on two pointers
       protects only one of their readers.
     - major
     - None needed. Each ring keeps three track records and checks every
       track word against the unread words of both older tracks, whichever
       forward slot reads them (S1).
     - schedule model (model/schedule.py) word check on back-to-back 16APSK
       normal frames and on frames cut short, bench runs apsk16 and workload,
       and bench run review, in which the interlock holds the writer of ring 0
       and both forward slots read that ring at once; the interlock check
       (scripts/check_interlock.sh) fails unless run review passes with the
       interlock holding at least one injection turn (198 on d508c34)
   * - R14
     - A frame start in the first cycle after reset selects a table entry
       whose contents after reset were not stated, and clock gates that are
       closed would keep the old values.
     - minor
     - None in the design. Every reset loads the default entries through
       entry clock gates that are enabled during reset. The interface states
       that written entries must be written again after a reset.
     - bench run review
   * - R15
     - The tree builder's clock tree reached the latest register 449 ps after
       the pin at SS with 110 ps of skew (limits 350 and 80), and clocked
       clock-gate copies up to 163 ps ahead of the registers that drive
       their enables.
     - major
     - The tree is built from a spine along the strip with taps at a fixed
       pitch, every register seven cells from the pin and the gate copies
       level with the leaf buffers; the SRAM clocks are fed through four
       delay buffers, about 30 ps ahead of the mean register (*Carrier
       recovery plan*, clocking).
       The trunk is drawn at the default width with double spacing on M6
       and M7, because the deck bars the double-width trunk's vias, and a
       gate copy's register group is halved while it spans more than 40 um,
       because a copy with two registers 70 um away left them at 59.8 ps of
       clock slew at TT against 60.
     - clock report on route-11 (273.1, 222.5 and 197.0 ps, skew 59.6,
       48.7 and 44.1 ps at SS, TT and FF) and route-13 (277.4, 227.1 and
       202.4 ps, skew 55.1, 48.3 and 46.3 ps) and route-15 (274.0, 224.7
       and 200.0 ps, skew 60.0, 52.2 and 49.5 ps, clock slew 45.9 ps at
       TT), sign-off's clock and DRC checks on route-13 and route-15,
       runs/cts-6.rst, runs/route-13.rst, runs/route-15.rst. These skews
       are over the flip-flops. Over every sink, the SRAM clock pins
       included, releases 1.0 to 2.0 clocked the macros about 100 ps early
       and missed 80 ps at every corner (route-15: 130.8, 104.5 and
       91.5 ps; route-20 and route-22: 122.8, 96.9 and 83.9 ps). Release
       2.1's four delay buffers (cts-8) give 58.0, 51.0 and 48.9 ps over
       every sink on route-23's final layout, with the latest register at
       272.9, 222.8 and 197.7 ps: pass
   * - R16
     - Frames cut short (1,440 data symbols, four frames of one symbol,
       1,440 again) keep the burst bound and the reference spacing of the
       input contract and still overflow the six segment buffers.
     - major
     - The input contract adds a segment spacing. When a segment opens, the
       five segments before it must hold at least D = 5,040 data symbols,
       the least that frames with pilots give. The model puts the smallest
       safe D at 4,944. The failing case holds 1,444 and is outside the
       contract, where the block sets OVERFLOW and drops the frame. The
       interlock stream of bench run review ends in a frame of 1,750 data
       symbols and meets D exactly (*Carrier recovery block*, section
       Segment spacing).
     - schedule model (model/schedule.py): cut-short set stretched to D,
       the failing case's stream and the review run's interlock stream.
       The vector generator checks D on every bench run, with flush marked
       below D for its reason. Bench run review binds the interlock within
       the contract, and bench run overflow covers the overflow path. No
       bench run drives a stream below D into an overflow.
   * - R17
     - The scan enable reached the SE pins through leaf nets of up to 93
       loads, sized on the placement estimate. Routed, the far pins of one
       net (a BUFx8 with 93 loads in a 12 x 11 um patch) reached 337 ps at
       SS against the 320 ps limit, and 38 SE pins stayed over it after the
       repair on the routed database, which judges slew on the same
       estimate.
     - major
     - The clock stage cuts every scan-enable leaf net into groups of at
       most 32 SE pins within 20 um, each with its own buffer, before its
       design repair (flow/scan_enable.tcl). In route-13 every routed leaf
       net of 32 loads or fewer had stayed under 231 ps. The scan enable is
       constant in the functional mode and timed at 10 ns in shift, so the
       extra depth costs no slack that binds. The split added 833 buffers.
     - route-15: worst routed SE slew 223.8 ps at SS (route-13: 337.0);
       sign-off's electrical check passes with 0 pins over the slew or
       capacitance limits in both modes at SS, TT and FF (runs/route-15.rst)
   * - R18
     - The chip's control firmware steers the front end's coarse frequency
       correction and needs the residual frequency that the block measures,
       but every register that holds it is internal and address 30 reads
       as 0.
     - change
     - ECO 1 makes address 30 the read-only register FREQ, the estimator's
       frequency register saturated to 12 bits, at any entry index
       (*Carrier recovery interface*, section Frequency register). It adds
       42 cells on release 1.0's final database and no flip-flop, because
       synthesis had already removed bits 19 to 12 of the reply queue.
     - runs/eco-1.rst: equivalence of the ECO's netlist with the patched
       RTL resynthesized, bench runs qpsk, psk8, apsk16, apsk32, mixed,
       config, flush, errors and reset on the patched RTL and on both
       netlists; the saturation beyond the input contract by the unit bench
       of the patched ``cr_table`` (``make eco1-saturation``, 6,060 reads)
   * - R19
     - Update latency. The estimator writes its frequency register about
       60 edges after the reference that closes a segment, and a read takes
       its value four edges after its header, so a read inside that window
       returns the old value. The first draft of the section put the first
       new read at the last reference beat plus 62. The RTL gives it one
       edge earlier, and a run followed by idle cycles or configuration
       words ends later than its last beat.
     - major
     - The section counts from the beat that ends the run (edge e): F is
       written at e + 63, and reads from e + 60 return it. The model loads
       its pending value on the same rule.
     - bench: 32 updates read on both sides of the edge (e + 59 and e + 60)
       and around it in nine runs. On the draft rule eight runs failed on
       the patched RTL; on the released RTL every run that reads FREQ fails
   * - R20
     - What the register holds. It changes only when a segment closed by a
       reference has its estimate. A frame start does not clear it, a
       forward-only segment leaves it, a forward-only first segment is
       derotated with frequency 0 while FREQ keeps the earlier frame's
       value, and after reset it stays 0 until the second reference's
       segment. The released model kept one value for each frame and
       cleared it at every frame start.
     - major
     - The section states each rule, and the model keeps one value for the
       block. The derotation the model gives is unchanged in every released
       case.
     - bench runs qpsk, psk8, apsk16 and apsk32 (one constellation each),
       mixed (frame-by-frame changes over all four), flush, errors and
       reset, with 28 raw loads told apart from smoothed ones
   * - R21
     - INDEX and the table size. A write to address 30 at an entry at or
       beyond ``TABLE_ENTRIES`` set INDEX, and the interface specification
       gave 32 as the default entry count while the top level and the
       released block have 16.
     - minor
     - FREQ is not exempt: a read or write of address 30 at entries 16 to
       31 sets INDEX like any address but STATUS, and the read still returns
       FREQ. The RTL's INDEX logic is unchanged. The specification states
       16 for the released block.
     - bench run config: a write and a read of address 30 at every entry
       from 0 to 31, and a sixth read dropped in a burst with FREQ reads
   * - R22
     - The frozen check on a routed, filled database. The stage before fill
       lacks release 1.0's 18 slew buffers of the routed repair, and the
       flow's own ECO stage unlocks and legalizes cells, which can move a
       release 1.0 cell.
     - major
     - The ECO is its own script on release 1.0's final database
       (eco/eco1_layout.tcl). Each new cell takes the filler and decap
       sites nearest its anchor, only the fillers and decaps under it are
       removed, and no release 1.0 cell is sized or moved.
     - sign-off's frozen check (ports, pins, pin order, outline, clock tree,
       placement) and the goals cells_moved 0, cells_resized 0
   * - R23
     - Hold at the chip. The Liberty views give each output its latest
       clock-to-output alone, and the earliest arrival lies 14 to 27 ps
       before it at SS (10 to 20 ps at TT, 8 to 16 ps at FF), beyond the 5 ps allowed
       a boundary arc.
     - major
     - ``make views`` also writes an early view for each corner
       (``views/release-1.1/early/``), the late view with each output's
       clock-to-output moved to the earliest arrival, for the chip's hold
       check. The model agreement holds the early arcs within 5 ps too.
     - views check at SS, TT and FF, and ``make views-faults``, where an
       early arc moved by 10 ps fails the agreement
   * - R24
     - Clock arrival under the chip. A new placement and tree can move the
       mean insertion delay at SS from 274 to 304 ps while insertion and skew
       stay inside 350 and 80 ps. The chip balances its eight copies to the
       released arrival, so every output path loses 30 ps and input hold
       tightens by 30 ps, seen only at chip level.
     - major
     - The mean and the latest arrival at the flip-flops stay within 10 ps
       of release 1.0's at SS, TT and FF (mean 245.8, 200.0, 176.3 ps;
       latest 274.0, 224.7, 200.0 ps), trimmed at the clock root if needed.
       Every boundary arc is compared with release 1.1's Liberty, and the
       differences are listed in the integration notes.
     - the own clock report (``make own-clock``), which fails on a shift
       of more than 10 ps, and ``make views-compare``. Route-19's final
       layout fails it: mean +14.6, +13.8 and +13.5 ps at SS, TT and FF
       (latest +5.6 to +8.1 ps). With a root for each half of the spine
       (cts-7, 7033b4a) route-20's routed tree was 14 ps early on the mean
       and 20 to 23 ps on the latest; the ECO stage's clock root trim
       (ae307ff) brought it to mean +6.8, +3.7 and +2.2 ps and latest
       -2.0, -3.6 and -3.7 ps after its first round, and on route-20's
       final layout (5a14d7c's ECO rounds) to mean +6.9, +3.8 and +2.3 ps
       and latest -0.6, -2.6 and -3.6 ps: pass. ``make views-compare``
       against release 1.1: the same 320 arcs at each corner, the moves
       listed in the integration notes (section Revision 2.0)
   * - R25
     - The input region judged against another run at another stage. A
       region that costs 50 ps could pass a comparison with an unreleased
       run's slack after detailed placement and end near -29 ps at SS, since
       release 1.0 closed with +21.4 ps.
     - major
     - The region's cost is measured on one commit, with and without it,
       after detailed placement, and it is taken only if the cost stays well
       inside release 1.0's 21.4 ps of margin.
     - run place-8: both fills on commit 0d42799 (+34.5 and +48.4 ps
       functional at SS), and on one flow with and without the region
       (route-19's placement +48.4 ps, place-8v +10.6 ps): no cost
   * - R26
     - A spare flip-flop used by an ECO would be outside scan. With scan
       enable tied and off the chains, it holds its function after a
       metal-only change but cannot be loaded in shift, and mending that in
       metal breaks the chain balance.
     - major
     - The spare flip-flops are scan flip-flops stitched into the balanced
       chains, with scan enable on ``scan_en`` and only D tied, so a change
       rewires D and Q alone.
     - the scan shift simulation through every chain, spares included
       (``make own-scan``): on route-20's final layout 16,961 flip-flops in
       8 chains of 2,120 or 2,121, 4,243 shift cycles, 0 state errors, 0
       scan_out bits wrong (pass)
   * - R27
     - The repeat test varies only the load. Thread pools sized from the
       machine split their work differently on another core count, and the
       steps between placement and detailed routing can then produce
       different content, which a canonical order before detailed routing
       cannot repair. A GDS writer that stamps the date differs on every
       build.
     - major
     - Every multithreaded step runs at a thread count fixed in the
       makefiles. The database is written in an order fixed by its content
       after global placement, where the order first follows thread timing,
       and again before detailed routing. The GDS and SPEF carry no date.
       Every hand-off view is compared, GDS included.
     - the two-build comparisons of runs repeat-1 and repeat-3. Place-8x3
       (beside another 8-thread job) and route-18 (alone) gave the same
       placement files, and route-19, on a new machine, route-18's files
       through detailed routing. Repeat-3: route-20 and route-21, two
       clean builds of release 2.0's flow, each started beside another
       8-thread job, gave the same files at every stage through
       ``6_final.def``, GDS and netlist (views in runs/repeat-3.rst).
       Open: the rebuild of release 2.0 on a second machine
   * - R28
     - What the chip must redo was not said. The chains are stitched again
       from the new placement and hold the spare flip-flops, so the chip's
       scan patterns from release 1.1 fail on the tester.
     - minor
     - The integration notes list what the chip reads again (Liberty,
       netlist, SPEF, GDS) and what it regenerates (scan patterns).
     - the integration notes, section Revision 2.0: the chip re-reads the
       Liberty views, netlist, SPEF and GDS and regenerates its scan
       patterns; LEF and pin order are release 1.0's
