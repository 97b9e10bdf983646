Integration notes
=================

The ``carrier_recovery`` macro is the carrier recovery stage of one lane. The
chip places eight copies side by side in one row, abutted, between the
front-end band to the north and the demapper band to the south, and arrays
the macro unchanged. The outline is 414.72 x 105.57 um, with the long edges
north and south. Signals use M1 to M7 inside the macro, and M8 and M9 carry
power.

The figures in these notes come from run route-7, the layout that the flow of
commit 04c837d gives. Its detailed routing is unfinished and the macro is not
signed off, so they are not the release figures. Every figure below that
rests on the typical-only timing view of the SRAM macros is an estimate.


Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views/``. A view is written again only when the content of the
final layout, the mode constraints or the scripts that write it changes.
Each OpenROAD session reads the whole layout, so two sessions at once
(``make -j2 views``) are enough, and the target then takes about 4 minutes.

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

The LEF, the three Liberty files and the pin order are also committed under
``views/``. ``make views-commit`` copies the rebuilt views over them, and
sign-off holds the committed views equal to the rebuilt ones.

The Liberty views are written by ``write_timing_model`` in one session for
each corner, because with several corners loaded the fast view took the slow
corner's clock to output. They model the functional mode, with ``scan_en``
held at 0, so ``scan_en`` has no arc. Each input has a setup and a hold arc
to the rising edge of ``clk_core``, each output a clock-to-output table over
its load, and ``clk_core`` its earliest and latest clock tree path. The
clock-to-output tables give the late arrival alone. The early arrival is not
in the models, so a hold check at the chip on an output of the macro is
optimistic by the difference between the two. The models carry no derate and
no clock uncertainty, so the chip applies its own.

The models are written from the constraints of the ``func`` mode with the
data inputs driven by ``BUFx4_ASAP7_75t_L``. The clock port has no driving
cell in them, because ``write_timing_model`` would count its delay into every
arc. The clock tree paths therefore start at the pin with a sharp edge, and
their latest arrival reads 11 ps (FF) to 27 ps (SS) less than the clock
report below, which drives the pin with the same buffer.

The kit's extraction rules hold a single process corner, so the three SPEF
files come from one extraction and are equal. The SDC files source the
sign-off command's ``/opt/signoff/sdc.tcl``, which sets the port delays
against the mean clock arrival at the registers.

``make views-check`` holds every boundary arc of the Liberty views against
OpenSTA on the routed and extracted block, at each corner and in one session
each, under the conditions of the models. The outputs are read at the
specification's 4 fF, to which the chip adds the pin capacitance that the
Liberty gives. An arc may differ by at most 5 ps.

.. list-table:: Model agreement on route-7
   :header-rows: 1

   * - Corner
     - Arcs
     - Worst difference
     - Worst arc
   * - SS
     - 240
     - −0.76 ps
     - clock to ``m_axis_tdata[14]``, rising
   * - TT
     - 240
     - −0.70 ps
     - clock to ``m_axis_tdata[14]``, rising
   * - FF
     - 240
     - −0.66 ps
     - clock to ``m_axis_tdata[15]``, rising

``make views-check`` also runs the pin order and abutment checks below, and
``make views-faults`` runs each of the three checks on a deliberately broken
copy and fails unless each of them fails.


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
below.

.. list-table::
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
The M9 straps are vertical, 1.6 um wide, with VDD and VSS each on a pitch of
8.64 um, and the outline width is 48 of those pitches. The first VSS strap
lies 0.64 um from the west edge and the last VDD strap ends 2.08 um from the
east edge, so the straps of the next copy continue on the same pitch across
the seam. The M8 straps are horizontal on the same pitch and lie at the
same heights in every copy.

Apart from the straps nothing lies within the kit's spacing of a side edge
(the largest spacing of each layer in the technology LEF: 0.018 um on M1 to
M3, 0.072 um on M4 to M7, 1 um on M8 and M9). The cells and the rails begin
1.08 um inside the outline. The LEF obstructs M1 to M7 from 0.64 um to
413.64 um across the full height, and leaves M8 and M9 free beside the
supply pins.

``scripts/check_abutment.py`` checks these rules on the final database.
On route-7 it fails on the M8 straps. They stop short of the side edges
at different distances (VDD 1.512 um from the west edge and 2.080 um from
the east edge, VSS 0.640 um and 2.880 um), so the M8 straps of neighbouring
copies leave gaps of 3.592 and 3.520 um at the seam and do not join there.
The gaps are wider than the spacing rule, and each copy's M8 grid is joined
to its M9 straps. A copy with the M8 straps drawn to both side edges passes
the check.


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
and the spread between corners is what the chip's own tree must follow.

.. list-table:: Clock at the flip-flops on route-7, pin driven by ``BUFx4_ASAP7_75t_L``
   :header-rows: 1

   * - Corner
     - Earliest
     - Mean
     - Latest (insertion)
     - Skew
     - Liberty tree paths, undriven pin
   * - SS
     - 339.2 ps
     - 385.3 ps
     - 449.4 ps
     - 110.2 ps
     - 300.1 to 422.4 ps
   * - TT
     - 261.6 ps
     - 301.5 ps
     - 361.2 ps
     - 99.6 ps
     - 235.0 to 344.2 ps
   * - FF
     - 217.2 ps
     - 253.4 ps
     - 310.5 ps
     - 93.2 ps
     - 198.0 to 299.3 ps

The first five columns are the clock report's (``scripts/clock_report.tcl``)
and the last gives the Liberty's earliest and latest clock tree paths of the
rising edge. Route-7 misses the insertion limit at SS and TT and the skew
limit at every corner. Between FF and SS the mean arrival moves by 131.9 ps
and the latest by 138.9 ps.

The flow now builds the clock tree from a spine along the strip. On route-11,
a layout of that tree with one routing pass and a die 8.64 um wider than the
frozen outline, the clock report reads 273.1, 222.5 and 197.0 ps at SS, TT
and FF for the latest register, with 59.6, 48.7 and 44.1 ps of spread, and
the SRAM clock pins 148.5 to 158.8 ps at SS. These are not the release
figures either.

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
must therefore be stable 400 ps after that edge at the latest, and an output
is valid 360 ps before the next one. Ports are timed with a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load. The first input register and
the last output register sit at their pins, and no logic follows the output
registers.


Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``, and the chip must
deliver it synchronized to the divided clock. The internal reset follows the
pin by exactly two clock edges, and the input passes through two registers
that keep each beat in step with it. An input beat is accepted if and only if
``rst_n`` is sampled high at the same edge, so the first accepted beat is the
one sampled at the first edge at which ``rst_n`` is high. From the second
edge after ``rst_n`` is first sampled low the output stays idle, and a frame
that was partly sent is not completed. Each copy can be reset alone without
affecting the others. The full rules are given in *Carrier recovery
interface*, section Reset.


Input contract and configuration
--------------------------------

Both streams are valid-only. The input has no ``tready`` and is never held
off, so the front end must keep to the contract given in *Carrier recovery
interface*, section Input contract:

* in any window of ``n`` cycles at most ``n/2 + B`` data symbols, with
  B = 448 data symbols,
* at least D = 5,040 data symbols in the five segments opened before any
  segment opens, with segments counted as *Carrier recovery interface*,
  section Framing, defines them,
* at least 64 input beats between the ends of two successive references,
* header runs of 90 symbols and pilot runs of 36.

Input beyond the burst bound or below the segment spacing can overflow the
segment buffers. The macro then drops the rest of the frame, sets OVERFLOW
and recovers at a later frame start. The output carries at most one beat per
cycle, and the demapper must take every beat. The last segment of a stream
is sent when the next header arrives or when a flush is written.

The macro is configured in band. Configuration words on the input write and
read the constellation table and the status register, and read replies
return on the output. Packets, replies and status flags are specified in
*Carrier recovery interface*, sections Configuration packets, Read replies
and Status.


Scan
----

The macro is full scan. Every flip-flop is an SDFH cell, which has only an
inverting output, so every stage of a chain inverts. The clock gates take
``scan_en`` as their test enable, so every flip-flop shifts.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, chain n from ``scan_in[n]`` to ``scan_out[n]``
   * - Length
     - 2,102 or 2,103 flip-flops, 16,821 in all (route-7)
   * - Ports
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, all on the north
       edge
   * - Shift
     - 100 MHz on ``clk_core`` with ``scan_en`` high (mode ``shift``)
   * - Functional mode
     - ``scan_en`` low


Power and IR drop
-----------------

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. The
macro's own limit on static IR drop is 2 % on each rail, measured from its
M9 straps at the power of the workload run with 2 mW for each SRAM macro. The
drop of the chip's grid down to those straps adds to it, so the chip's limit
must be shared out between the chip grid and the macro.

.. list-table:: Power and drop on route-7
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload at TT
     - 80.27 mW, 15.26 mW of it in the clock
   * - SRAM power in the drop analysis
     - 2 mW for each of the eight macros
   * - Static drop, VDD
     - 0.91 % (limit 2 %)
   * - Static drop, VSS
     - 0.79 % (limit 2 %)
