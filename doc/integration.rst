Integration notes
=================

The ``carrier_recovery`` macro is the carrier recovery stage of one lane. The
chip places eight copies side by side in one row, abutted, between the
front-end band to the north and the demapper band to the south, and arrays
the macro unchanged. The outline is 414.72 x 105.57 um, with the long edges
north and south. Signals use M1 to M7 inside the macro, and M8 and M9 carry
power.

The figures in these notes come from run route-15, the release run: the
flow of commit 109eb9f built from an empty build folder, whose views were
committed in ddcefed and whose sign-off, SIGNOFF PASS in both modes at SS, TT
and FF, was recorded in commit 51a30dd (section Sign-off of route-15). The
sections Revision 2.0 and Release 2.1 give the figures of runs route-20
and route-23. Every figure that rests on the typical-only
timing view of the SRAM macros, or on the 2 mW assumed for each of them in
the power analysis, is an estimate.


Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views/``. A view is written again only when the content of the
final layout, the mode constraints or the scripts that write it changes.
Each OpenROAD session reads the whole layout, and two sessions at once
(``make -j2 views``) are enough.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``carrier_recovery.gds``
     - Final layout with fill
   * - ``carrier_recovery.lef``
     - Abstract: size and site, the signal pins on M7, the M8 and M9 supply
       straps as pins ``VDD`` and ``VSS``, obstructions on M1 to M7
   * - ``carrier_recovery_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS, TT and FF
   * - ``carrier_recovery.v``
     - Final netlist with the scan chains and the clock tree, without the
       physical-only cells
   * - ``carrier_recovery_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics extracted from the final layout
   * - ``carrier_recovery_func.sdc``, ``_shift.sdc``
     - Constraints of the two modes
   * - ``carrier_recovery.pins``
     - Pin order

All hand-off files should come from one build. Route-15, the release, was
built on the project's machine, and two later builds there from an empty
build folder (route-16, and both-2, which built release 1.1 on top)
repeated it file for file. A build on another machine of the same kind
gave a different routed layout that met every limit, with Liberty figures
about 1 ps from route-15's (run record *rebuild-1*): the stage databases
carry an internal object order that depends on how the multithreaded
steps ran, and the detailed router follows it. The committed views match
only a build that reproduces route-15, so the views of a build must never
be mixed with the GDS, netlist or SPEF of another.

The LEF, the three Liberty files and the pin order are also committed under
``views/``. ``make views-commit`` copies the rebuilt views over them, and
sign-off holds the committed views equal to the rebuilt ones. The committed
files are those of route-15, and sign-off found all five equal to the views
rebuilt in that run.

The Liberty views are written by ``write_timing_model`` in one session for
each corner, because with several corners loaded the fast view took the slow
corner's clock to output. They model the functional mode, with ``scan_en``
held at 0, and ``scan_en`` has no arc. Each other input has a setup and a
hold arc to the rising edge of ``clk_core``, each output a clock-to-output
table over its load, and ``clk_core`` its earliest and latest clock tree
path. The clock-to-output tables give the late arrival. The earliest
arrival at an output lies 14 to 27 ps before the latest at SS, 10 to 20 ps
at TT and 8 to 16 ps at FF (route-15 and ECO 1 alike, ``scan_out[6]`` the
widest), beyond
the 5 ps allowed a boundary arc, so ``make views`` also writes an early view
for each corner under ``early/``. It is the late view with each output's
clock-to-output tables moved to the earliest arrival, and the chip reads it
as the minimum library of the corner (in OpenSTA, ``read_liberty -min``) so
that its hold checks on the macro's outputs are not optimistic. The early
views of release 1.1 are committed under ``views/release-1.1/early/``; release 1.0
was released without them. The models carry no derate and no clock
uncertainty, and the chip applies its own.

The models are written from the constraints of the ``func`` mode with the
data inputs driven by ``BUFx4_ASAP7_75t_L``. The clock port has no driving
cell in them, because ``write_timing_model`` would count its delay into every
arc. The clock tree paths therefore start at the pin with a sharp edge
(section Clock).

The kit's extraction rules hold a single process corner, and the three SPEF
files come from one extraction and are equal. The SDC files source the
sign-off command's ``/opt/signoff/sdc.tcl``, which sets the port delays
against the mean clock arrival at the registers.

``make views-check`` holds every boundary arc of the Liberty views against
OpenSTA on the routed and extracted block, at each corner and in one session
each, under the conditions of the models. The outputs are read at the
specification's 4 fF, to which the chip adds the pin capacitance that the
Liberty gives. An arc may differ by at most 5 ps.

.. list-table:: Model agreement on route-15
   :header-rows: 1

   * - Corner
     - Arcs
     - Worst difference
     - Worst arc
   * - SS
     - 240
     - −0.88 ps
     - clock to ``m_axis_tdata[5]``, rising
   * - TT
     - 240
     - −0.85 ps
     - clock to ``m_axis_tdata[5]``, rising
   * - FF
     - 240
     - −0.80 ps
     - clock to ``m_axis_tdata[5]``, rising

``make views-check`` also runs the pin order and abutment checks below, and
all three passed on route-15. ``make views-faults`` runs each of the three
checks on a deliberately broken copy and fails unless each of them fails. It
is not part of ``make signoff``; on route-15's views every check failed on
its broken copy (a pin moved to the north edge, a pin shifted by one slot, a
strap, a wire and a pin moved at the side edges, a setup arc moved by 10 ps).


Pin order
---------

Every signal pin is a 0.032 x 0.256 um rectangle on M7 at the north or the
south edge, in slots 1.92 um apart. The pin order file has one line for each
pin, west to east along the north edge and then along the south edge:

.. code-block:: text

   s_axis_tdata[0]    north M7    205.456  0.032

The fields are the pin, its edge, its layer, the offset of its centre from
the south-west corner along the edge and its width, in um.
``scripts/check_pin_order.py`` holds the file to the LEF and to the rules
below. The file of route-15 has 81 signal pins, 49 on the north edge and 32
on the south edge, and is equal to the committed one.

.. list-table:: Pin positions on route-15
   :header-rows: 1

   * - Pins
     - Edge
     - Offsets (um)
   * - ``s_axis_tuser[8:0]``, ``s_axis_tvalid``, ``s_axis_tdata[19:0]``
     - north
     - 149.776 to 205.456
   * - ``clk_core``
     - north
     - 207.376
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - 209.296 to 241.936
   * - ``m_axis_tuser[10:0]``, ``m_axis_tvalid``, ``m_axis_tdata[19:0]``
     - south
     - 145.936 to 205.456

The rules are these:

* inputs, the clock, the reset and every scan pin are on the north edge, and
  the outputs on the south edge,
* ``m_axis_tdata[n]`` has the offset of ``s_axis_tdata[n]`` for each n, so
  the I/Q buses run straight from the front end through the macro to the
  demapper,
* ``clk_core`` lies within one M7 pitch (0.064 um) of the centre of the
  north edge,
* no pin is on the east or west edge.

The valid pins and tag bits 8:0 of the output also sit opposite their input
twins, but only the I/Q bits are bound to it.


Abutment
--------

The copies abut at their east and west edges and share one strap pattern.
The supply straps are 1.6 um wide, with VDD and VSS each on a pitch of
8.64 um, and the outline width is 48 of those pitches. The straps of the
next copy therefore continue on the same pitch across the seam.

.. list-table:: Supply straps on route-15
   :header-rows: 1
   :widths: 12 10 10 68

   * - Net
     - Layer
     - Straps
     - Position
   * - ``VSS``
     - M9
     - 48
     - Vertical. The first begins 0.640 um from the west edge and the last
       ends 6.400 um from the east edge.
   * - ``VDD``
     - M9
     - 48
     - Vertical. The first begins 4.960 um from the west edge and the last
       ends 2.080 um from the east edge.
   * - ``VSS``
     - M8
     - 12
     - Horizontal, from 0.640 um above the south edge. Each runs from the
       west edge to the east edge.
   * - ``VDD``
     - M8
     - 12
     - Horizontal, from 4.960 um above the south edge. Each runs from the
       west edge to the east edge.

The M8 straps lie at the same heights in every copy and meet those of the
neighbouring copy at the seam. Across the seam the M9 straps of both nets
step by 8.640 um.

Apart from the straps nothing lies within the kit's spacing of a side edge
(the largest spacing of each layer in the technology LEF: 0.018 um on M1 to
M3, 0.072 um on M4 to M7, 1 um on M8 and M9), and no pin lies on or near a
side edge. The cells and the rails begin 1.08 um inside the outline. The
LEF obstructs M1 to M7 over the whole outline and has no obstruction on M8
and M9, which hold only the supply pins.

``scripts/check_abutment.py`` checks these rules on the final database, and
route-15 passes it.


Clock
-----

``clk_core`` is the chip's 4.4 GHz converter clock divided by four, and the
chip delivers the divided clock (1.1 GHz, 909 ps) to the pin of every copy.
It is the only functional clock. Scan shift uses the same pin at 100 MHz.

The specification limits the macro's insertion delay to 350 ps and its skew
to 80 ps at SS, TT and FF. The chip balances the eight copies to the mean
clock arrival at their registers, and the port budgets count from that mean,
so the insertion delay is not charged to the ports a second time. Because the
copies are identical, they reach their mean arrival together at each corner,
and the spread between corners is what the chip's tree must follow.

.. list-table:: Clock arrival on route-15, pin driven by ``BUFx4_ASAP7_75t_L``
   :header-rows: 1

   * - Corner
     - Earliest flip-flop
     - Mean flip-flop
     - Latest (insertion)
     - Flip-flop skew
     - SRAM clock pins
     - Skew over every sink
   * - SS
     - 214.1 ps
     - 245.8 ps
     - 274.0 ps
     - 60.0 ps
     - 143.2 to 155.4 ps
     - 130.8 ps
   * - TT
     - 172.5 ps
     - 200.0 ps
     - 224.7 ps
     - 52.2 ps
     - 120.2 to 132.2 ps
     - 104.5 ps
   * - FF
     - 150.5 ps
     - 176.3 ps
     - 200.0 ps
     - 49.5 ps
     - 108.5 to 120.6 ps
     - 91.5 ps

The figures are those of the clock report (``scripts/clock_report.tcl``),
which takes the late arrival with propagated clocks and no derate at the
16,821 flip-flops and the eight SRAM clock pins. The SRAM clock pins are
clocked about 100 ps (SS) ahead of the registers by design, so that the
macro inputs meet hold without delay cells (*Carrier recovery plan*,
section Clocking). The skew over every sink is therefore above the 80 ps
limit at every corner, and the insertion delay is within 350 ps. On
route-15 the skew over every sink is taken from the report's figures above,
since the report was not run on that layout again. Between FF and SS the
mean arrival moves by 69.5 ps and the latest by 74.0 ps.

.. list-table:: ``clk_core`` in the Liberty views of route-15, undriven pin
   :header-rows: 1

   * - Corner
     - Earliest tree path
     - Latest tree path
     - Pin capacitance
   * - SS
     - 130.8 ps
     - 266.0 ps
     - 2.59 fF
   * - TT
     - 110.9 ps
     - 219.2 ps
     - 2.79 fF
   * - FF
     - 101.1 ps
     - 196.0 ps
     - 3.09 fF

The tree paths are those of the rising edge over every clock sink, the SRAM
clock pins included, and the earliest path is that of an SRAM clock pin. The
model agreement check found the same paths in the extracted block. Because
the pin has no driver in the models, the latest path reads 4.0 ps (FF) to
8.0 ps (SS) less than the clock report.

.. list-table:: Port timing
   :header-rows: 1

   * - Mode
     - Period
     - Input delay
     - Output delay
     - Uncertainty (hold, setup)
   * - ``func``
     - 909 ps
     - 400 ps
     - 360 ps
     - 8 ps, 27 ps
   * - ``shift``
     - 10 ns
     - 4.4 ns
     - 3.96 ns
     - 8 ps, 27 ps

The delays count from the clock edge at the mean register arrival. An input
must therefore be valid no later than 400 ps after that edge, and an output
is valid 360 ps before the next one. The minimum delays are 0 in both
directions. Ports are timed with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF
load. The first input register and the last output register sit at their
pins, and no logic follows the output registers.

Sign-off takes its mean arrival midway between the early and the late
latency of each register under the 5 % OCV derate. On route-15 it lies 3.8
(FF) to 6.1 ps (SS) below the mean of the clock report.

.. list-table:: Port registers against the mean arrival on route-15
   :header-rows: 1

   * - Corner
     - Mean arrival (sign-off)
     - Largest offset of the 78 port registers
     - Limit (``func``)
   * - SS
     - 239.7 ps
     - 11.7 ps
     - 45.45 ps
   * - TT
     - 195.4 ps
     - 11.3 ps
     - 45.45 ps
   * - FF
     - 172.5 ps
     - 11.7 ps
     - 45.45 ps

The largest offset is that of ``g_seg[4].req_addr[5]`` at every corner. In the
``shift`` mode the limit is 500 ps.


Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``, and the chip must
deliver it synchronized to the divided clock. The internal reset follows the
pin by two clock edges, and the input passes through two registers that
keep each beat in step with it. An input beat is accepted if and only if
``rst_n`` is sampled high at the same edge. The first accepted beat is the
one sampled at the first edge at which ``rst_n`` is high. From the second
edge after ``rst_n`` is first sampled low the output stays idle, and a frame
that was partly sent is not completed. Each copy can be reset alone without
affecting the others. The full rules are given in *Carrier recovery
interface*, section Reset.


Input contract and configuration
--------------------------------

Both streams are valid-only. The input has no ``tready`` and cannot be held
off, and the front end must keep to the contract of *Carrier recovery
interface*, section Input contract:

* at most ``n/2 + B`` data symbols in any window of ``n`` cycles, with
  B = 448 data symbols,
* at least D = 5,040 data symbols in the five segments opened before any
  segment opens, with segments counted as section Framing of that document
  defines them,
* at least 64 input beats between the ends of two successive references,
* header runs of 90 symbols and pilot runs of 36.

Input beyond the burst bound or below the segment spacing can overflow the
segment buffers. The macro then drops the rest of the frame, sets OVERFLOW
and recovers at a later frame start. The output carries at most one beat per
cycle, and the demapper must take every beat. The last segment of a stream
is sent once the next header's run has ended, at the following data, pilot
or frame-start beat, or as a forward-only segment when a flush is written.

The macro is configured in band. Configuration words on the input write and
read the constellation table and the status register, and read replies
return on the output. Packets, replies and status flags are specified in
*Carrier recovery interface*, sections Configuration packets, Read replies
and Status.


Scan
----

The macro is full scan. Every flip-flop is an SDFH cell, which has only an
inverting output, and every stage of a chain inverts. The clock gates take
``scan_en`` as their test enable, so every flip-flop shifts.

.. list-table:: Scan on route-15
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, chain n from ``scan_in[n]`` to ``scan_out[n]``
   * - Length
     - 2,102 or 2,103 flip-flops, 16,821 in all
   * - Ports
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, all on the north
       edge
   * - Shift
     - 100 MHz on ``clk_core`` with ``scan_en`` high (mode ``shift``)
   * - Functional mode
     - ``scan_en`` low

The scan shift simulation of route-15 shifts every chain in order over 4,207
cycles. The clock stage splits every ``scan_en`` leaf net of more than 32
loads or 20 um into buffered groups (252 of 561 nets into 833 groups in
route-15), and no SE pin exceeds the 320 ps slew limit at any corner.


Power and IR drop
-----------------

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. The
macro's own limit on static IR drop is 2 % on each rail. It is measured with
ideal supplies on the 48 M9 straps of each net, at the power of the workload
run, with 2 mW added for each of the eight SRAM macros. The drop of the
chip's grid down to those straps adds to it, and the chip's limit must be
shared out between the chip grid and the macro.

.. list-table:: Power and drop on route-15
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload at TT
     - 73.83 mW
   * - Clock power, included above
     - 9.28 mW
   * - SRAM macro power, included above
     - 40.96 mW, with the 2 mW added for each macro
   * - Static drop, VDD
     - 1.535 % (10.7 mV), limit 2 %
   * - Static drop, VSS
     - 1.640 % (11.5 mV), limit 2 %
   * - Left to the chip grid of a 2 % limit
     - 0.46 % on VDD, 0.36 % on VSS

The activity comes from a simulation without cell delays, and glitch power
is left out.


Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the read-only frequency register at
address 30 (doc/interface.rst, section Frequency register). It was made on
route-15's final database and adds 42 cells in filler sites. No pin, no
release 1.0 cell, the clock tree and the scan chains are unchanged, so the
chip arrays it exactly as release 1.0: the LEF and the pin-order file are
release 1.0's (``views/``), and sign-off holds the ECO's rebuilt ones equal
to them. Its Liberty views, late and early, are in ``views/release-1.1/`` and
``views/release-1.1/early/``. Commit 57442f7 is the last that builds it
(``make eco1-views`` there writes the whole set into
``build/eco1/layout/views/``); main builds revision 2.0. Setup at SS is +18.5 ps against release
1.0's +21.4 ps, hold and the clock figures are release 1.0's, and workload
power is 73.84 mW (run record *eco-1*). One ``make signoff`` from an empty
build folder built both releases, read SIGNOFF PASS for each and rebuilt
eco-1's layout (``6_final.def`` equal) in 2 h 12 min (run record
*both-2*), so release 1.1's files come from the same kind of build as
release 1.0's: its views belong with the ECO's GDS, netlist and SPEF of
that build.


Sign-off of route-15
--------------------

``signoff run`` on route-15 ended in **SIGNOFF PASS** with 28 checks passed,
in both modes at SS, TT and FF; lock, frozen, antenna, levels, faults and
record had nothing to judge there. The project's own layout check fails
(below), and the requirements call the design signed off only when the
sign-off command passes and the project's own scripts pass as well, so
release 1.0 is not signed off by that definition.

.. list-table:: Timing and slew on route-15
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +21.4 ps
     - +260.5 ps
     - +321.7 ps
   * - Hold, ``func`` and ``shift``
     - +32.0 ps
     - +18.2 ps
     - +9.1 ps
   * - Setup, ``shift``
     - +5.27 ns
     - +5.36 ns
     - +5.41 ns
   * - Worst signal slew (limit 320 ps)
     - 305.8 ps
     - 269.4 ps
     - 285.5 ps
   * - Worst clock slew at the registers (limit 60 ps)
     - not checked
     - 45.9 ps
     - not checked

TNS is 0 in every mode and corner. Paths through the SRAM macros are
estimates, because their timing views are typical only. The least hold
slack inside the macro, +9.1 ps at FF, is on a scan link between two memory
wrappers (``u_seg2.rdata[60]`` to ``u_seg3.rdata[51]``); a flat timing run
of the chip, with its own clock arrival at the pin, should read hold inside
the macro as well as at its ports.

.. list-table:: Layout checks on route-15
   :header-rows: 1

   * - Check
     - Result
   * - Detailed routing
     - 0 violations, 0 opens, 0 shorts
   * - DRC
     - 0 markers beyond the 16 rules that stock blocks break (30,133 markers
       in those rules are not judged), on 93 of the die's 462 windows
   * - LVS
     - Pass, by tracing metal and vias to every pin with the supplies
       included (the kit has no LVS deck)
   * - Views check
     - Pass (pin order, abutment, model agreement)

Of the project's own checks, the four-state simulation, the Vt mix, the
utilization, the wrapper margin and the scan shift simulation pass. The
clock report meets the insertion delay and the flip-flop skew but not the
skew over every sink (section Clock). The layout check fails on seven
``s_axis_tuser`` pins that lie west of the cells of the input stage and
framer. It holds the placement of those units under their pins, and the pin
order itself passes its check.


Revision 2.0
------------

Revision 2.0 is the block's next implementation: FREQ in the RTL, release
1.0's footprint, pins and LEF, the input stage and framer under the input
pins, and 70 groups of spare cells. Its final layout is run route-20's
(the flow of 5a14d7c; views committed in 884b2e1). The chip swaps it into
its row by re-reading its Liberty views (SS, TT, FF and the early views),
netlist, SPEF and GDS, and regenerates its scan patterns, since the chains
are stitched again from the new placement and hold the 140 spare
flip-flops. Its LEF and pin order are release 1.0's: route-20's rebuilt
LEF and pin order equal the committed files byte for byte (sign-off's
``rebuilt`` check, which fails on a pin moved by one slot), so the chip's
floorplan and row do not change.

Clock arrival
~~~~~~~~~~~~~

The chip balances its eight copies to the macro's mean clock arrival, so
revision 2.0's is held to release 1.0's. Route-19's final layout clocked
the flip-flops 14.6, 13.8 and 13.5 ps later on average than release 1.0 at
SS, TT and FF. Revision 2.0's tree now has a root buffer for each half of
the spine (run cts-7), which routed 14 ps early on the mean (route-20),
and the ECO stage trims the root with one BUFx24 between ``clk_core`` and
the two roots, so the clock pin drives one cell as in release 1.0. On
route-20's final layout the own clock report reads, over 16,961
flip-flops (spares included) and the eight SRAM clock pins, at SS, TT and
FF:

- mean arrival 252.7, 203.8 and 178.6 ps: +6.9, +3.8 and +2.3 ps against
  release 1.0's 245.8, 200.0 and 176.3 ps;
- latest arrival (insertion) 273.4, 222.1 and 196.4 ps: -0.6, -2.6 and
  -3.6 ps against release 1.0's 274.0, 224.7 and 200.0 ps;
- skew over the flip-flops 44.9, 39.9 and 38.5 ps (release 1.0: 60.0, 52.2
  and 49.5 ps);
- SRAM clock pins 150.6 to 167.1, 125.2 to 141.2 and 112.5 to 128.3 ps;
- skew over every sink 122.8, 96.9 and 83.9 ps (release 1.0: 130.8, 104.5
  and 91.5 ps), above the 80 ps limit at every corner, a listed miss.

Boundary arcs against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` on route-20's views against release 1.1's
(views/release-1.1): every corner has the same 320 arcs, none missing or
added, none on a new table index. The differences at the table's centre
point, in ps (new minus release 1.1; a positive setup or hold constraint
asks more of the chip):

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS median, range
     - TT median, range
     - FF median, range
   * - clock-to-output, 128 data arcs
     - 0.0, -28.8 to +26.6
     - 0.0, -19.8 to +15.3
     - 0.0, -15.9 to +9.4
   * - clock-to-output, 32 scan arcs
     - +1.9, -26.2 to +81.7
     - +1.5, -21.6 to +53.7
     - +1.2, -19.8 to +39.9
   * - input setup, 62 data arcs
     - -1.5, -63.4 to +65.7
     - -0.9, -41.3 to +43.6
     - -0.9, -30.8 to +29.3
   * - input setup, 16 scan arcs
     - -1.6, -95.5 to +11.0
     - -0.4, -62.6 to +11.1
     - +0.4, -42.0 to +15.7
   * - input hold, 62 data arcs
     - +3.9, -62.7 to +62.5
     - +2.7, -40.7 to +42.4
     - +2.3, -28.0 to +30.7
   * - input hold, 16 scan arcs
     - +2.5, -7.7 to +91.2
     - +1.0, -10.8 to +62.0
     - +0.4, -14.2 to +43.4
   * - clock tree path, min and max (4 arcs)
     - -1.1 to +7.4
     - -3.5 to +4.1
     - -6.6 to +3.1

The largest moves are on the scan ports, whose chains were stitched again
(``scan_out[5]`` clock-to-output +81.7 ps at SS, ``scan_in[4]`` hold +91.2
ps at SS), and on ``s_axis_tuser[2]`` (setup +65.7 ps, hold -62.7 ps at
SS); the cause of the latter was not traced. Sign-off times every port
against the block's port budgets in both modes (run route-20's sign-off
below). Pin capacitance changed on 81 of 89 values,
by -3.4 to +1.6 fF (``m_axis_tdata[1]`` and ``m_axis_tvalid``); the area
in the view is 23,807.6 um2 against 23,565.3. The chip re-times its paths
to and from the block with the new views; the per-arc list is
``build/views_compare/arcs.csv`` of any build.

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2.0 holds 70 groups of spare cells on a grid of 14 columns and 5
rows over the logic area (the plan, section Spare cells). Each group is
named ``spare_r<row>c<column>``, rows 0 to 4 from south to north and
columns 00 to 13 from west to east, and its cells carry the group's name
with a suffix: ``_tie`` (``TIELOx1``), ``_inv_0`` and ``_inv_1``,
``_nand2_0`` and ``_1``, ``_nor2_0`` and ``_1``, ``_aoi22_0``, ``_oai22_0``,
``_xor2_0`` (all LVT), and ``_flop_0`` and ``_flop_1`` (``SDFHx1``). The
netlist and the DEF give each cell's place; the build also writes the grid
points to ``spares.txt`` beside the stage databases. A metal-only change
uses them as follows.

1. Pick the group nearest the logic to be changed. On route-20's
   placement no standard cell lies farther than 28.4 um from a group's
   centre (the own layout check).
2. A spare gate: its inputs are tied to the group's net
   ``spare_r<row>c<column>_low`` and its output is open. Lift the gate's
   ``dont_touch`` in the tool, move the inputs that the change uses from
   the tie net to the new nets and connect the output; inputs left on the
   tie net stay low.
3. A spare flip-flop already has its clock on ``clk_core`` (a leaf of the
   balanced tree), ``SE`` on ``scan_en`` and ``SI`` and ``QN`` in a scan
   chain. Move ``D`` from the tie net to the new logic and add the new
   loads to ``QN``; the chain stays whole, so the block keeps full scan.
   ``QN`` is inverted, like every flip-flop of the chains.
4. Route only the changed nets again from their guides, keep the base
   layers, extract, and time both modes at SS, TT and FF; hold on a new
   path into a spare flip-flop needs the same repair as any other.
5. Write the Liberty views, netlist, SPEF and GDS again. The chip
   regenerates its scan patterns after any change that touches a
   flip-flop's D, since the captured values change.



Release 2.1
-----------

Release 2.1 is revision 2.0 with the SRAM macros clocked later. Release 2.0
fed each SRAM's clock buffer straight from the roots' feed buffers, about
100 ps ahead of the registers at SS, and its skew over every sink of
``clk_core`` was 122.8, 96.9 and 83.9 ps at SS, TT and FF, above the 80 ps
limit. Release 2.1 puts four BUFx2 ahead of each SRAM's clock buffer (the
flow's ``SRAM_CLOCK_DELAY``, run cts-8). The registers' tree, the placement,
the scan chains (the same flip-flops in the same order), the outline, pins,
pin order and LEF are release 2.0's. Hold repair put about 1,100 more
buffers on the macro inputs, and an ECO round sized up one buffer on an
SRAM read net for slew. The final layout is run route-23's (the flow of
5a8b6d7, views committed in 2a729d5).

The chip re-reads the Liberty views (SS, TT, FF and the early views),
netlist, SPEF and GDS. Its floorplan and row do not change: the rebuilt LEF
and pin order equal the committed files byte for byte (sign-off's
``rebuilt``). The new cells are buffers and the chains are unchanged, so
the scan content is release 2.0's. The own scan shift simulation passed on
route-23's netlist, and the chip's scan patterns were not regenerated here.

.. list-table:: Clock arrival on route-23's final layout, own clock report (ps)
   :header-rows: 1

   * - Corner
     - Mean flip-flop (against release 1.0)
     - Latest flip-flop (against release 1.0)
     - Flip-flop skew
     - SRAM clock pins
     - Skew over every sink
   * - SS
     - 251.4 (+5.6)
     - 272.9 (-1.1)
     - 48.3
     - 214.8 to 224.3
     - 58.0
   * - TT
     - 202.8 (+2.8)
     - 222.8 (-1.9)
     - 43.4
     - 171.9 to 180.9
     - 51.0
   * - FF
     - 177.7 (+1.4)
     - 197.7 (-2.3)
     - 41.8
     - 148.8 to 157.5
     - 48.9

``make views-compare COMPARE_REFERENCE=views/release-2.0`` on route-23's
views against release 2.0's (``views/release-2.0``, the views of 884b2e1):
every corner has the same 320 arcs, none missing or added, none on a new
table index. The clock-to-output arcs moved by -12.9 to +7.9 ps at SS
(``scan_out[0]`` and ``m_axis_tuser[0]``), the input setup and hold arcs
by at most 14.8 ps (``s_axis_tuser[2]``), and the earliest clock tree path,
an SRAM clock pin's, by +67.3, +47.2 and +36.0 ps at SS, TT and FF. Pin
capacitance moved by at most 0.26 fF, and the area in the view is
23,916.1 um2 against 23,807.6. Every stage from the clock tree on was built
again, so the wiring of every net differs from release 2.0's.
