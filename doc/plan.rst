Carrier recovery block
======================

The block is the pilot-aided carrier recovery stage of one lane of a wideband
DVB-S2 demodulator. It receives symbols that the front end has already timed,
descrambled and corrected for coarse frequency, with pilots and headers marked.
Each pilot block and each header gives a phase reference. Between two
references the phase is tracked twice, once backward from the later reference
and once forward from the earlier one, and the two tracks are weighted by
position to derotate every data symbol. Symbols leave in input order with
their ring index and frame tags.

The block is one level, ``carrier_recovery``, hardened flat on ASAP7 with about
74,000 cells at synthesis (80,000 standard cells once the clock tree is built,
against the first estimate of 50,000, see *Cell count*) and eight
``fakeram_256x128`` macros. It runs on one
clock, ``clk_core`` at 1.1 GHz (909 ps), and sustains 0.5 data symbols per
cycle (550 Msymbol/s), which covers a 500 Mbaud carrier with pilots. The chip
places eight copies abutted in one row, with the front-end band to the north
and the demapper band to the south. Ports, tags, configuration packets and the
input contract are specified in *Carrier recovery interface*.


Frames and segments
-------------------

A physical-layer frame is a 90-symbol header followed by its data symbols,
with a 36-symbol pilot block after every 1,440 data symbols (the DVB-S2
standard (EN 302 307-1), section 5.5). The data symbols between two
references form a segment of at most 1,440 symbols. The last segment of a
frame is usually shorter and is closed by the header of the next frame. The
framing rules, including the segments that end without a closing reference,
are given in *Carrier recovery interface*, section Framing.

The eight frame types size the schedule. Their segments are listed below,
with the beats that each frame occupies on the input.

.. list-table:: Frame types with pilots
   :header-rows: 1

   * - Frame
     - Data symbols
     - Segments
     - Last segment
     - Input beats
   * - QPSK normal
     - 32,400
     - 23
     - 720
     - 33,282
   * - 8PSK normal
     - 21,600
     - 15
     - 1,440
     - 22,194
   * - 16APSK normal
     - 16,200
     - 12
     - 360
     - 16,686
   * - 32APSK normal
     - 12,960
     - 9
     - 1,440
     - 13,338
   * - QPSK short
     - 8,100
     - 6
     - 900
     - 8,370
   * - 8PSK short
     - 5,400
     - 4
     - 1,080
     - 5,598
   * - 16APSK short
     - 4,050
     - 3
     - 1,170
     - 4,212
   * - 32APSK short
     - 3,240
     - 3
     - 360
     - 3,402

Every segment but the last of a frame holds 1,440 symbols, and no segment of
a standard frame is shorter than 360.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 48 12

   * - Unit
     - Modules
     - Function
     - Planned cells
   * - Framer
     - ``cr_input_stage``, ``cr_framer``, ``cr_segment_ctrl``
     - Classifies each beat, allocates a segment buffer to each segment,
       packs six 21-bit entries per word and takes the table snapshot at
       frame start. Cuts a segment that runs past 1,440 symbols. Dispatches
       backward and forward jobs and frees buffers.
     - 3,000
   * - Reference estimator
     - ``cr_estimator``, ``cr_seq_divider``
     - Accumulates each pilot block and the 26 start-of-frame symbols of each
       header, gives the reference phase with a sequential CORDIC and the
       segment frequency with a sequential divider and the loop gain.
     - 3,500
   * - Backward recursion
     - ``cr_backward``
     - Two slots. Starts at the closing reference, runs from the last symbol
       to the first and writes the 12-bit track to a phase-track buffer.
     - 6,000
   * - Forward recursion and combiner
     - ``cr_forward``
     - Two slots. Starts at the opening reference and runs in symbol order.
       The combiner weights the forward phase against the stored backward
       phase, derotates the symbol and writes it back to its segment buffer.
     - 11,000
   * - Output streamer
     - ``cr_streamer``
     - Reads derotated symbols in order, decides the ring index, attaches
       tags and places read replies in their slots.
     - 2,000
   * - Constellation table
     - ``cr_table``
     - ``TABLE_ENTRIES`` entries of 120 bits, configuration decode, status
       flags and the reply queue.
     - 10,000 at 32 entries
   * - Memory wrappers (8)
     - ``cr_sram_wrapper``
     - Registered macro pins and hold buffering at the macro inputs.
     - 5,000
   * - Buses, reset tree, clock gates
     - ``cr_reset_tree``, ``cr_clock_gate``
     - Registered long-haul buses, the reset tree and the clock gates.
     - 4,000

The recursions share their arithmetic modules (``cr_read_path``,
``cr_cordic_vector``, ``cr_symbol_metrics``, ``cr_phase_loop``,
``cr_cordic_rotate`` and ``cr_track_ring``) and sit together under
``cr_engines``. The top instantiates it as ``u_engines``, which holds the
backward and forward engines (``u_backward``, ``u_forward``) and both ring
controllers (``u_ring0``, ``u_ring1``). The planned total is about 45,000
cells before scan and repair. The table is the only unit that
``TABLE_ENTRIES`` scales, and the parameter is set within 16 to 32 after the
first synthesis to come nearest 50,000 cells. Throughput does not depend on
it. The planned figures of the table above are the first estimate; the
measured count follows.

Cell count
~~~~~~~~~~

With ``TABLE_ENTRIES`` at 16 the block synthesizes to 73,811 cells, eight of
them the SRAM macros, and holds 80,165 standard cells once the clock tree is
built and hold is repaired. The planned size is therefore about 74,000 cells
at synthesis and about 80,000 standard cells after the clock tree, in place of
the estimate of about 50,000. Each setting of ``TABLE_ENTRIES`` that was
synthesized (16, 24 and 32) lies above the estimate, so the table keeps 16
entries (run record *Cell count and TABLE_ENTRIES*).

The count is taken from the flow's own synthesis, with the flow's Liberty
files at the slow corner (LVT and SLVT), its DONT_USE list, no generic ABC
pass and no full-adder map. Every cell of the flat netlist is given to the
unit whose instance path holds its own name, or else the name of the net that
it drives, or else the names of most of its loads. A cell at the boundary of
two units can be counted on either side. When the 5,652 such cells are
counted with their drivers instead of their loads, no unit moves by more than
820 cells. A synthesis that keeps each unit as a module has 79,363 cells, 7.5 %
more, because logic can then neither be shared nor removed across the unit
boundaries.

The tables are generated by ``make cell-count`` (synthesized netlist) and
``make cell-count-cts`` (database after the clock tree), which write them to
build/count.

.. list-table:: Cells by unit, synthesized netlist
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Framer
     - 5,289
     - 2,292
     - 969
     - 7.2 %
   * - Reference estimator
     - 5,936
     - 589
     - 724
     - 8.0 %
   * - Backward recursion
     - 12,706
     - 2,300
     - 1,768
     - 17.2 %
   * - Forward recursion and combiner
     - 24,763
     - 4,369
     - 3,418
     - 33.5 %
   * - Track rings and length split
     - 3,061
     - 341
     - 400
     - 4.1 %
   * - Output streamer
     - 4,535
     - 858
     - 625
     - 6.1 %
   * - Constellation table
     - 5,947
     - 2,476
     - 1,097
     - 8.1 %
   * - Memory wrappers (8)
     - 3,221
     - 2,080
     - 661
     - 4.4 %
   * - Buses, reset tree, clock gates
     - 8,345
     - 1,516
     - 1,054
     - 11.3 %
   * - SRAM macros (8)
     - 8
     - 0
     - 11,008
     - 0.0 %
   * - Total
     - 73,811
     - 16,821
     - 21,725
     - 100.0 %

The clock tree stage adds cells of its own. Every clock gate is copied so that
each copy clocks at most 24 registers, the tree adds its buffers, and
placement and the tree's repair add buffers for slew, capacitance, setup and
hold. The flow also removes buffers that synthesis inserted, so most units
lose a few hundred cells. The flip-flops are now the scan flip-flops (SDFH)
that replace them after the floorplan, and tap cells, end cells and macros are
left out.

.. list-table:: Cells by unit after the clock tree
   :header-rows: 1

   * - Unit
     - Synthesized
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Framer
     - 5,289
     - 5,085
     - 2,292
     - 1,122
     - 6.3 %
   * - Reference estimator
     - 5,936
     - 5,504
     - 589
     - 736
     - 6.9 %
   * - Backward recursion
     - 12,706
     - 11,875
     - 2,300
     - 1,876
     - 14.8 %
   * - Forward recursion and combiner
     - 24,763
     - 23,147
     - 4,369
     - 3,620
     - 28.9 %
   * - Track rings and length split
     - 3,061
     - 2,859
     - 341
     - 410
     - 3.6 %
   * - Output streamer
     - 4,535
     - 4,237
     - 858
     - 666
     - 5.3 %
   * - Constellation table
     - 5,947
     - 5,566
     - 2,476
     - 1,251
     - 6.9 %
   * - Memory wrappers (8)
     - 3,221
     - 3,221
     - 2,080
     - 814
     - 4.0 %
   * - Buses, reset tree, clock gates
     - 8,345
     - 7,423
     - 1,516
     - 1,100
     - 9.3 %
   * - Clock gate copies
     - 
     - 456
     - 0
     - 133
     - 0.6 %
   * - Clock tree buffers
     - 
     - 2,759
     - 0
     - 1,015
     - 3.4 %
   * - Hold buffers
     - 
     - 4,008
     - 0
     - 409
     - 5.0 %
   * - Repair buffers (placement, slew, setup)
     - 
     - 3,917
     - 0
     - 365
     - 4.9 %
   * - Port buffers
     - 
     - 80
     - 0
     - 6
     - 0.1 %
   * - Tie cells
     - 
     - 28
     - 0
     - 1
     - 0.0 %
   * - Total
     - 73,803
     - 80,165
     - 16,821
     - 13,524
     - 100.0 %

Recursion engines
^^^^^^^^^^^^^^^^^

The two recursion engines and the ring controllers under ``u_engines`` take
40,530 cells, 55 % of the block, and 7,010 of its 16,821 flip-flops, against
about 17,000 cells planned. Each engine takes a new symbol in two of every
three cycles, so its arithmetic is laid out in full and pipelined:

* Two CORDICs per forward engine and one per backward engine. The vectoring
  CORDIC of each read path has 14 stages, and the derotation CORDIC of the
  forward engine has 12 stages with 16-bit x and y. Every stage has two
  adders, an angle adder and its own registers, and the derotation alone takes
  5,080 cells. The backward engine does not use the stored entry that travels
  with each symbol, so synthesis removes that copy, and its vectoring CORDIC
  holds 315 fewer flip-flops than the forward one.
* Seven multipliers in carry-save form: 17 × 10 and 11 × 8 bits in each read
  path for the normalized magnitude and the loop weight, 20 × 12 bits in each
  phase loop for e × k, and 20 × 16 bits in the combiner for diff × w. Each
  part that holds them takes about 1,950 to 2,620 cells.
* Word registers. Every read slot buffers two 126-bit symbol words, and every
  forward slot two 120-bit track words and a 126-bit gather and write-back
  word, beside 177 bits of job parameters. The forward slots alone hold 1,632
  flip-flops.

Synthesis maps every register to DFFHQNx1, which has an inverting output and
neither enable nor reset. Every load enable and synchronous reset therefore
becomes a gate in front of the flip-flop, and many outputs need an inverter
(6,981 in the block). The adders map to MAJ, XOR and XNOR cells, 9,414 of them
in the block and 7,402 in the engines.

.. list-table:: Cells of u_engines.u_backward, synthesized netlist
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Read path, vectoring CORDIC
     - 2,626
     - 461
     - 367
     - 20.7 %
   * - Read path, ring, A and k (two multipliers)
     - 1,953
     - 191
     - 250
     - 15.4 %
   * - Read path, word buffers and fetch
     - 3,116
     - 620
     - 420
     - 24.5 %
   * - Phase loop (e x k multiplier)
     - 2,621
     - 146
     - 316
     - 20.6 %
   * - Slots: job registers, track and write-back words
     - 2,390
     - 882
     - 415
     - 18.8 %
   * - Total
     - 12,706
     - 2,300
     - 1,768
     - 100.0 %

.. list-table:: Cells of u_engines.u_forward, synthesized netlist
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Read path, vectoring CORDIC
     - 3,226
     - 776
     - 471
     - 13.0 %
   * - Read path, ring, A and k (two multipliers)
     - 2,204
     - 296
     - 289
     - 8.9 %
   * - Read path, word buffers and fetch
     - 3,203
     - 647
     - 440
     - 12.9 %
   * - Phase loop (e x k multiplier)
     - 2,240
     - 174
     - 286
     - 9.0 %
   * - Combiner (diff x w multiplier)
     - 2,319
     - 233
     - 306
     - 9.4 %
   * - Derotation CORDIC
     - 5,080
     - 611
     - 666
     - 20.5 %
   * - Slots: job registers, track and write-back words
     - 6,491
     - 1,632
     - 961
     - 26.2 %
   * - Total
     - 24,763
     - 4,369
     - 3,418
     - 100.0 %

The other units are above their planned figures as well, except the memory
wrappers, which hold only their registers and take 3,221 cells against 5,000.
The framer row includes the segment control with its six job descriptors. The
top level holds the central request registers and multiplexers of the eight
buffers and the three 128-bit return lanes with their registers, so the buses
come to 8,345 cells against 4,000 planned.



Arithmetic
----------

The arithmetic below is normative. The reference model computes it exactly,
and the RTL is bit-exact against the model. Every narrowing rounds half up and
saturates. Sums of phases are taken modulo one turn and are not narrowings.
Intermediate values of each CORDIC are held wide enough that no step
overflows.

Notation
~~~~~~~~

::

   rhu(x, n)      = floor((x + 2^(n-1)) / 2^n)   for n >= 1, and x for n = 0
   rhu_div(a, b)  = floor((2a + b) / (2b))        for b > 0
   wrap20(x)      = x mod 2^20                    (0 .. 2^20 - 1)
   s20(x)         = wrap20(x) read as signed 20 bits (-2^19 .. 2^19 - 1)
   sat(x, lo, hi) = min(max(x, lo), hi)
   narrow12(x)    = min((x + 128) >> 8, 4095)

Division is floor division for negative operands as well, so ``rhu`` is an
arithmetic right shift after adding ``2^(n-1)``. ``narrow12`` takes a 20-bit
phase to 12 bits and saturates at 4095 (0xFFF80 gives 4095, not 0). Phases are
unsigned fractions of a turn, 20 bits in units of 2^-20 turn inside the
recursions and 12 bits elsewhere. Frequency is signed 20-bit in units of
2^-20 turn per symbol. I and Q are signed 10-bit.

CORDIC
~~~~~~

The same micro-rotation serves the read path, the estimator and the
derotation. Each micro-rotation rounds its shifted operand half up, and the
updates use the old ``x`` and ``y``.

::

   shr(v, i) = v                          for i = 0
             = floor((v + 2^(i-1)) / 2^i) for i >= 1

   atan16 = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
   atan20 = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
             326, 163, 81, 41, 20, 10, 5, 3, 1]
   KINV   = 2487                          (round(2^12 / 1.64676))

``atan16[i]`` is ``round(atan(2^-i) / 2pi * 2^16)``, and ``atan20`` is the
same in 2^-20 turn. Vectoring takes guard bits ``G``, ``N`` iterations, a
table ``atan`` and a half turn ``H``::

   if x_in < 0:  x = -x_in, y = -y_in, z = H
   else:         x =  x_in, y =  y_in, z = 0
   x = x << G
   y = y << G
   for i in 0 .. N-1:
      if y >= 0:  x, y, z = x + shr(y, i), y - shr(x, i), z + atan[i]
      else:       x, y, z = x - shr(y, i), y + shr(x, i), z - atan[i]

.. list-table:: Vectoring parameters
   :header-rows: 1

   * - Use
     - Input
     - G
     - N
     - Table
     - H
     - Results
   * - Read path, per symbol
     - 10-bit I, Q
     - 3
     - 14
     - atan16
     - 32768
     - ``alpha = z mod 2^16``, ``m = min(rhu(x * KINV, 15), 1023)``
   * - Estimator, per reference
     - 16-bit SI, SQ
     - 2
     - 18
     - atan20
     - 2^19
     - ``z mod 2^20`` (magnitude unused)

The derotation turns a stored symbol (I, Q) by the 12-bit phase ``theta12``
in the negative sense. It first takes out whole quarter turns and then runs
twelve micro-rotations::

   ang = (4096 - theta12) mod 4096
   q   = ((ang + 512) >> 10) & 3
   r   = ang - 1024 * q, wrapped to -2048 .. 2047 (it lies in -512 .. 511)
   (preI, preQ) = (I, Q), (-Q, I), (-I, -Q) or (Q, -I) for q = 0, 1, 2, 3
   x = preI << 4
   y = preQ << 4
   z = r << 4
   for i in 0 .. 11:
      if z >= 0:  x, y, z = x - shr(y, i), y + shr(x, i), z - atan16[i]
      else:       x, y, z = x + shr(y, i), y - shr(x, i), z + atan16[i]
   I_out = sat(rhu(x * KINV, 16), -512, 511)
   Q_out = sat(rhu(y * KINV, 16), -512, 511)

Reference estimator
~~~~~~~~~~~~~~~~~~~

Each reference run is accumulated into ``SI`` and ``SQ``, signed 16-bit
accumulators that are cleared at the start of the run and saturate at every
addition (-32768 to 32767). A pilot run adds every pilot symbol as it is,
because pilots are (1+j)/√2. A header run adds only its first 26 symbols
(``n = 0`` to 25, the frame start being ``n = 0``), the start-of-frame field
of the DVB-S2 standard (EN 302 307-1), section 5.5. Each of these is first
turned to the (1+j) direction by its known π/2-BPSK value. The bits ``y_n``
are the 26 bits of 0x18D2E82, most significant first (``y_0 = 0``,
``y_1 = 1``, ``y_2 = 1``, ``y_3 = 0``).

.. list-table:: Start-of-frame derotation before accumulation
   :header-rows: 1

   * - Symbol
     - ``y_n = 0``
     - ``y_n = 1``
   * - ``n`` even
     - (I, Q)
     - (-I, -Q)
   * - ``n`` odd
     - (Q, -I), a turn by -j
     - (-Q, I), a turn by +j

The reference phase is formed from the estimator's vectoring CORDIC of
(SI, SQ), which removes the eighth of a turn of the (1+j) direction::

   phi = wrap20(z - 2^17)

A pilot run's phase applies at its symbol 18 (counted from 0) and a header's
at its symbol 13. The distances from the reference position to the nearest
data symbol follow from the standard run lengths of 36 and 90 symbols.

.. list-table:: Reference distances in symbols
   :header-rows: 1

   * - Reference
     - ``d_open`` (to the first symbol after it)
     - ``d_close`` (from the last symbol before it)
   * - Pilot run
     - 18
     - 19
   * - Header run
     - 77
     - 14

Frequency
~~~~~~~~~

A segment of length ``L`` with opening phase ``phi_o`` and closing phase
``phi_c`` gets its frequency from the phase difference over the distance
between the two reference positions::

   D      = d_open + (L - 1) + d_close
   delta  = s20(phi_c - phi_o)
   f_meas = sat(floor((2 * delta + D) / (2 * D)), -2^19, 2^19 - 1)

   first segment of the frame:   f = f_meas
   any later segment:            f = sat(f_prev + rhu((f_meas - f_prev) * FGAIN, 8),
                                         -2^19, 2^19 - 1)
   then                          f_prev = f

``FGAIN`` (0 to 255) comes from the frame's table snapshot. ``f_prev``
belongs to the frame and is undefined from the frame start until its first
segment closes. A segment without a closing reference (forward-only) uses the
frame's ``f_prev``, or 0 if it is the frame's first segment, and leaves
``f_prev`` unchanged. The last segment of a frame, which the next header
closes, uses its own frame's ``f_prev`` and ``FGAIN``.

The estimate restarts at every frame, because the first segment takes
``f_meas`` alone, so frames are independent of one another. This is
deliberate. The output of a frame depends only on its own references and on
the header of the next frame, which keeps every later frame intact after an
overflow or a reset.

Decision quantities
~~~~~~~~~~~~~~~~~~~

The read path of each engine computes, for every symbol and ahead of the
loop, the angle ``alpha`` (16-bit) and magnitude ``m`` (10-bit) with the
vectoring CORDIC, and from them the ring, the scaled angle and the loop
weight. None of these depends on the phase. The table fields are those of
the frame's snapshot (*Carrier recovery interface*, section Constellation
table).

.. list-table:: Rings and points
   :header-rows: 1

   * - MODULATION
     - Rings (``nrings``)
     - Points ``P`` on ring 0, 1, 2
   * - 0 QPSK
     - 1
     - 4
   * - 1 8PSK
     - 1
     - 8
   * - 2 16APSK (4+12)
     - 2
     - 4, 12
   * - 3 32APSK (4+12+16)
     - 3
     - 4, 12, 16

At frame start the sequential divider derives the inverse radii from the
snapshot. They are ready before the header run ends. ::

   inv_r = min(rhu_div(2^18, RADIUS_r), 65535)   for r = 0, 1, 2
         = 65535                                  for RADIUS_r = 0

For each symbol::

   r   = min(nrings - 1, [m >= THRESH01] + [m >= THRESH12])
   P   = points on ring r
   A16 = (P * ((alpha - (OFFSET_r << 4)) mod 2^16)) mod 2^16
   A20 = A16 << 4
   q   = min(rhu(m * inv_r, 10), 1023)
   k   = rhu(GAIN_r * q, 6)

``[c]`` is 1 when ``c`` holds and 0 otherwise. ``k`` is 12-bit unsigned in
units of 2^-14.

Recursions
~~~~~~~~~~

One step takes the 20-bit phase ``theta`` past one symbol with its
(``A20``, ``P``, ``k``), for direction ``s`` (+1 forward, -1 backward)::

   e          = s20(A20 - P * theta)
   c          = rhu(e * k, 14)
   theta_next = wrap20(theta + s * f + c)

The forward recursion runs in symbol order ``j = 0`` to ``L - 1``::

   theta_F(0)   = wrap20(phi_o + d_open * f)
   theta_F(j+1) = step(theta_F(j), symbol j, +1)

The backward recursion runs from ``j = L - 1`` down to 0, only for a segment
with a closing reference, and its track keeps 12 bits::

   theta_B(L-1) = wrap20(phi_c - d_close * f)
   theta_B(j-1) = step(theta_B(j), symbol j, -1)
   tb(j)        = narrow12(theta_B(j))

Combiner and output symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol ``j`` of a segment of length ``L`` is derotated by the forward phase
corrected toward the backward phase, with a weight that rises linearly across
the segment. A forward-only segment uses ``w = 0``. ::

   dw      = rhu_div(2^16, L + 1)
   w       = min((j + 1) * dw, 65535)
   diff    = s20((tb(j) << 8) - theta_F(j))
   corr    = rhu(diff * w, 16)
   theta   = wrap20(theta_F(j) + corr)
   theta12 = narrow12(theta)

(``I_out``, ``Q_out``) is the derotation of the stored (``I_j``, ``Q_j``) by
``theta12`` and replaces the stored entry. The streamer decides the output
ring from the derotated symbol::

   mag2 = I_out^2 + Q_out^2
   ring = min(nrings - 1, [mag2 >= THRESH01^2] + [mag2 >= THRESH12^2])


Recursion step
--------------

The decision-directed error is formed in the angle domain, so the loop holds
only additions and one multiplication. Everything that does not depend on the
phase (``alpha``, ``m``, the ring, ``A20`` and ``k``) is computed by the read
path ahead of the loop, which then closes in three cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Operation
   * - 1
     - ``e = s20(A20 - P * theta)``, with ``P * theta`` by shift and add for
       P = 4, 8, 12 and 16
   * - 2
     - ``c = rhu(e * k, 14)``
   * - 3
     - ``theta_next = wrap20(theta + s * f + c)``

Each engine has two slots, interleaved so that they issue in two of every
three cycles. The requirement of four cycles for one step is met
with a cycle to spare, and no pipelining is added inside the loop. A slot
whose next symbol's decision quantities are not yet ready, or whose track
write would break the ring interlock, skips its step and holds its phase.


Throughput
----------

Each slot advances one symbol every three cycles, so an engine with two slots
processes 2/3 symbol per cycle in each direction, a third more than the 0.5
data symbols per cycle required. At 1.1 GHz the requirement is
0.5 × 1.1 GHz = 550 Msymbol/s. The margin is needed because segments differ in
length. With only 0.5 per direction a 360-symbol last segment idles a slot,
and 16APSK normal frames and 32APSK short frames then overflow the six
segment buffers.

The output streamer sends at most one beat per cycle, and read replies take
at most one cycle in four, which leaves it 3/4 symbol per cycle. The sustained
rate is measured by the workload run of the testbench and is reported in
runs/ and the README.


Segment schedule
----------------

A segment passes through four phases:

#. Fill. The framer writes its symbols into the next segment buffer, and the
   estimator forms the closing reference once the reference run has ended.
#. Backward pass. The first backward slot that is idle, and whose ring can
   take a new track, runs the segment from its closing reference and writes
   its track into that slot's phase-track buffer.
#. Forward pass. The first free forward slot runs the segment from its
   opening reference. The combiner reads the track from the buffer that holds
   it and writes each derotated word back into the segment buffer.
#. Output. The streamer sends the derotated symbols in order as soon as each
   word has been written back.

Backward jobs and forward jobs are each dispatched in segment order, and only
one job starts in a cycle. The start phases and the frequency of a job
(``theta_B(L-1)``, ``theta_F(0)``, ``f`` and ``dw``) are formed by the
segment control from the estimator's results before the job starts. A forward
job with a track starts once its backward pass has written its last track
word. A forward-only segment needs no backward pass and starts its forward
pass directly. The streamer may read word ``n`` of a segment once the forward
pass has written that word back and the write has reached the macro.

Segment buffers are allocated in cyclic order (S0, S1 and so on to S5, then
S0 again) and freed when the streamer has sent the last symbol of their
segment. Because output leaves in segment order, buffers free in the same
cyclic order.

Phase-track rings
~~~~~~~~~~~~~~~~~

Backward slot ``b`` writes its tracks into phase-track buffer ``T_b`` only. A
buffer is a ring of 256 words of ten phases (2,560 phases). A full track of
1,440 phases takes 144 words, so the ring holds one full track and 112 words
more. A track of length ``L`` takes ``W = ceil(L / 10)`` words, and phase
``j`` lies in lane ``j mod 10`` of word ``j / 10``, counted from the track's
base word in the direction in which the track is read. The backward pass
writes the base word, which holds phase 0, last, and the forward pass starts
its reading there.

A ring holds up to three tracks at once. With ``k`` the newest track in ring
``b``, backward slot ``b`` may start track ``k+1`` when the slot is idle and
track ``k-2`` has been completely read. A forward job reads the oldest unread
track of the ring that its backward slot wrote.

Track ``k+1`` is placed in one of two ways:

* If track ``k-1`` has been completely read, or does not exist, track ``k+1``
  starts one word past the end of track ``k`` (the word that holds its highest
  phase), and its writer moves in the direction in which track ``k`` is read.
  The writer goes round the ring and follows the reader of track ``k``.
* Otherwise track ``k+1`` starts one word past the base of track ``k``, and
  its writer moves away from track ``k``. It fills the free words and then
  follows the reader of track ``k-1``. If it reaches the words of track
  ``k``, it waits until track ``k`` has been completely read.

The general rule is that a track word is written only at an address that
holds no unread word of another track in the ring. ``cr_track_ring`` enforces
it with two range compares at any rate of either pass, so the backward pass
can run ahead of the combiner by the free space. For the two placements the
rule gives the limits below on word ``n_w`` of track ``k+1``, counted from 0
in write order, where ``n_r(i)`` is the number of words of track ``i``
already read.

.. list-table:: Track write interlock
   :header-rows: 1

   * - Placement of track ``k+1``
     - Word ``n_w`` may be written while
   * - Past the end of track ``k``
     - ``n_w < 256 - W_k + n_r(k)``
   * - Past the base of track ``k``
     - ``n_w < 256 - W_(k-1) - W_k + n_r(k-1)``. The words from
       ``n_w = 256 - W_k`` on lie over track ``k`` and wait until it has been
       completely read.

The schedule model records the cycle at which each track word is written
and read, and checks that no word is written while it holds an unread word
of another track, whichever forward slot reads that track. Back-to-back
16APSK normal frames put three live tracks into a ring at each frame
boundary. In the model, the first track of the next frame starts while the
ring still holds 72 unread words of a 1,440-symbol track and the whole
360-symbol track of the frame's end, and the rule holds without a stall.

With frames of the standard lengths the placement keeps the writer clear
of every reader, and neither the model nor any bench run of standard
frames has shown the interlock hold a write. The interlock binds when the
third track of a ring starts while the first is still being read. The new
track is then placed past the end of the second track, so its words from
``256 - W_k`` on lie over the words that the second track's reader takes
last. When the second track is nearly full and its forward pass starts no
earlier than the new backward pass, the writer reaches those words before
they are read and waits.

Frames cut short produce this within the input contract. Bench run review
sends frames of 2,590, 1,390, 750 and 1,750 data symbols and saves the whole
burst allowance before the last symbol of the first segment. Ring 0 then
takes tracks of 1,440, 1,390 and 1,440 symbols. In the RTL the third starts
when the first still has two unfetched words, 54 cycles before the last of
them is fetched, and the second track's reader has fetched two words. Both
forward slots then fetch from ring 0 at once for 87 cycles, so the compare
against the second reader is exercised as well. The schedule model holds the
writer for 533 cycles on this stream, and in the RTL the interlock holds 198
injection turns of backward slot 0 (594 cycles). With the write permission
of ``cr_track_ring`` tied high, the bench run review fails on symbol 1,300
of the second track. The interlock therefore guards the track contents
whenever the placement rule misjudges which older track is read first, at
any rate of either pass.

The last frame's tail of 310 data symbols puts exactly D = 5,040 data
symbols into the five segments ahead of the closing frame, so the stream
keeps the segment spacing (section Segment spacing). The tail comes after
the three tracks of ring 0 and does not change the hold. The closing frame
follows 2,000 idle cycles, which give 2,476 cycles of slack in the schedule
model (476 without them).

The margin of this stimulus is small. A change of more than about 30
cycles in the relative timing of the backward and forward passes can let
the first track finish before the third starts, and the placement then
avoids the stall. The bench run would still pass, so a timing change in
the recursions must be followed by a check that the interlock still
binds. ``scripts/check_interlock.sh`` is that check: it runs bench run
review on the RTL with a monitor beside the bench and fails unless the run
passes with the interlock holding at least one injection turn.

A ring holds three tracks because two are too few for short frames. With two
tracks per ring, where track ``k-1`` must be completely read before track
``k+1`` starts, the schedule model (section Buffer count and burst bound)
shows that a steady stream of short 32APSK frames falls about six cycles a
frame behind the input at 0.5 symbols per cycle and overflows the six
segment buffers after about 100 frames. With three tracks per ring the
schedule holds for every frame type and for random mixes.

Buffer count and burst bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The schedule model (``model/schedule.py``) is a cycle model of this schedule
with the latencies of the RTL. Its standard set runs each of the eight frame
types alone and five random frame-by-frame mixes, all at 0.5 data symbols per
cycle. Each case is fed once as a smooth stream and five more times from
sources that save up the whole allowance of the burst bound and then send it
back to back. The model reports the peak number of segment buffers in use,
the slack (the fewest cycles between the freeing of a buffer and its next
allocation) and the steady-state rate.

The burst bound ``B`` of the input contract is derived with this model. The
largest bound at which no case of the standard set overflows is 658 data
symbols. The bound is set with margin at 70 % of this, rounded down to a
multiple of 16, which gives B = 448 data symbols (68 % of 658). It is well
above the 45 data symbols that a 90-beat header lets accumulate at 0.5
symbols per cycle.

The results of the standard set at B = 448, with six segment buffers and
three tracks per ring, are given below. They are the output of
``python3 -m model.schedule``, which runs in about 10 s, and ``--search``
adds the searches for the largest safe B and the smallest safe segment
spacing D (about 2 minutes). The run fails with five segment buffers
(``--buffers 5``) or with B = 2000 (``--burst 2000``), because the buffers
then overflow. The run also feeds the stream of frames cut short of bench
run review, with its idle cycles (section Phase-track rings). It fails
unless that stream keeps the segment spacing, the interlock holds the writer
and no track word is written over an unread word. The model's own lines for
it::

    frames cut short: 648 track words written, 0 over an unread word, writer held 533 cycles by the interlock, up to 2 tracks read at once in a ring
    frames cut short: five segments of 5040 data symbols before an opening, inside the segment spacing, slack 2476 cycles


.. list-table:: Schedule model at B = 448
   :header-rows: 1

   * - Case
     - Frames
     - Peak buffers
     - Free
     - Slack (cycles)
     - Rate (symbols per cycle)
     - Msymbol/s
   * - normal QPSK
     - 4
     - 5
     - 1
     - 3303
     - 0.5000
     - 550.0
   * - normal 8PSK
     - 4
     - 5
     - 1
     - 4743
     - 0.5000
     - 550.0
   * - normal 16APSK
     - 4
     - 6
     - 0
     - 2583
     - 0.5000
     - 550.0
   * - normal 32APSK
     - 4
     - 5
     - 1
     - 4743
     - 0.5000
     - 550.0
   * - short QPSK
     - 10
     - 5
     - 1
     - 3663
     - 0.5000
     - 550.0
   * - short 8PSK
     - 10
     - 5
     - 1
     - 3357
     - 0.5000
     - 550.0
   * - short 16APSK
     - 10
     - 5
     - 1
     - 3663
     - 0.5000
     - 550.0
   * - short 32APSK
     - 10
     - 6
     - 0
     - 423
     - 0.5000
     - 550.0
   * - mixes, seeds 1 to 5
     - 14 each
     - 6
     - 0
     - 423 to 2583
     - 0.5000
     - 550.0

Segment spacing
~~~~~~~~~~~~~~~

A segment keeps its buffer until the streamer has sent its last symbol. For
a segment of 1,440 data symbols that is about 8,800 cycles after its closing
reference ends, because each pass takes 4,320 cycles. Buffers are allocated
in cyclic order, so the sixth segment to open after it needs that buffer.
Frames cut short can open five segments within a few hundred cycles, and
their short segments also take track records in the phase-track rings, so a
backward pass may have to wait until a long track has been read. A segment
of 1,440 data symbols, four frames of one data symbol and another segment of
1,440 keep the burst bound and the reference spacing, and the frame after
them finds no free buffer.

The input contract therefore has a segment spacing. When a segment opens,
the five segments opened before it must hold at least D data symbols
together. The rule counts data symbols rather than cycles, so a source can
check it from its frame lengths alone. With the burst bound it also means
that six segments take at least 2 × (D − B) cycles to open.

The frames that the front end delivers set the largest D that the contract
can ask for. They are frames of the eight types with pilots (section Frames
and segments), and each has at least two segments of 1,440 data symbols
ahead of a last segment of at least 360. Five successive segments thus hold
at least 3 × 1,440 + 2 × 360 = 5,040 data symbols, which a stream of short
32APSK frames reaches. Dummy frames are not among them. A dummy frame has
3,240 symbols and no pilots, which the block would cut as an over-long
segment, and a dummy header passed alone opens no segment.

A minimum frame length would not bound the buffers. A frame of 4,410 data
symbols (49 slots) ends in a segment of 90, so frames of 3,240 and 4,410 in
turn put 4,770 data symbols into five segments, below the smallest safe D
given below, although no frame is shorter than a standard one. The number of
segments open at once depends on the progress of the block and cannot be
checked at the port.

D is derived with the schedule model on a cut-short set of ten streams. Six
repeat a pattern: a full segment and four one-symbol frames, frames of
1,440 + 1, 2,880 + 1, 4,321 and 1,440 + 100 data symbols, and two one-symbol
frames ahead of one of 2,880. Four are random sequences of 16 frames of 1 to
4,400 data symbols, whose seeds are the four of 1 to 199 that come nearest
the smallest safe D. Each stream is stretched to the D under test by
lengthening the last segments of its frames until every opening meets it,
and is fed from the smooth source and the five saving sources of the
standard set. At B = 448 the smallest D at which no stream of the set
overflows is 4,944 data symbols. D is set at the floor of the standard
frames, D = 5,040, which leaves 96 data symbols (1.9 %). Six buffers allow
no more, because a larger D would exclude short 32APSK frames. The margin is
held in B instead. At D = 5,040 the cut-short set is safe up to B = 640,
which lowers the largest safe B over all cases from 658 to 640. B = 448 is
70 % of 640, so the burst bound keeps its value and its margin rule. The
model's own lines from ``--search``::

    largest safe B over the standard set: 658, over the cut-short set at D = 5040: 640
    largest safe B over all cases: 640, proposed B: 448
    smallest safe D over the cut-short set at B = 448: 4944, standard frames 5040, margin 96 data symbols (1.9 %)

The default run computes the floor of the standard frames over every
sequence of frame types, feeds the cut-short set stretched to D, and feeds
the stream of one-symbol frames above. It fails if the floor is below D, if
a stream of the cut-short set overflows or writes a track word over an
unread word, or if the stream of one-symbol frames meets D and overflows.
Its lines for the floor and for that stream::

    standard frames hold at least 5040 data symbols in five successive segments
    one-symbol frames: five segments of 1444 data symbols before an opening, outside the segment spacing, overflow at segment 6

With D one below its smallest safe value (``--spacing 4943``) the run
fails, because a random stream of the set then overflows::

    random seed 183      16     7   OVF      -3      -      -      3    1    0

On the stream of one-symbol frames the frame after the second full segment
overflows at its first data symbol. The block sets OVERFLOW and drops that
frame, as *Carrier recovery interface*, section Overflow, specifies.

The vector generator (``model/make_cases.py``) counts the segments of every
bench run by the rules of *Carrier recovery interface*, section Framing, and
stops if its count differs from the reference model's or if a run opens a
segment below D. A run may fall below D only when it is marked with its
reason. Bench run flush is the only one. Its five segments around a
one-symbol frame closed by a flush hold 4,611 data symbols, and it is a
strict run whose final status read would show an overflow. No bench run
drives a stream below D into an overflow.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Buffer
     - Instances
     - Contents
   * - Segment buffer (6)
     - ``u_seg0`` to ``u_seg5``
     - One segment of up to 1,440 symbols in 240 words of six 21-bit
       entries. After the forward pass each entry holds the derotated symbol.
   * - Phase-track buffer (2)
     - ``u_trk0``, ``u_trk1``
     - A ring of 2,560 12-bit phases in 256 words of ten.

Each buffer is one ``fakeram_256x128`` (instance ``u_ram``) behind a
``cr_sram_wrapper``. Entry ``j`` of a segment lies in word ``j / 6``, lane
``j mod 6``, at bits ``[21*lane +: 21]`` as {last, Q[9:0], I[9:0]}, and bits
127:126 are zero. The last bit marks the last symbol of a frame and is
copied into the derotated entry. A track word holds phase ``j`` at bits
``[12*lane +: 12]``, and bits 127:120 are zero. The last word of a segment or
track keeps its unused lanes zero.

The macro has no write mask, so every write covers the whole 128-bit word.
The kit's behavioural model of the macro ORs written data into the stored
word. The sign-off simulations correct this, and any other simulation of the
block must use a model with plain word writes.

Port schedule
~~~~~~~~~~~~~

The single port of each macro serves its requesters by a fixed four-cycle
schedule. A
free-running counter ``port_phase`` (reset to 0) is distributed from the top,
and each requester presents its request from its own registers in the cycle
of its phase. The top multiplexes the requests of each phase onto the
macro's wrapper. Two slots of one engine never address the same buffer at
once.

.. list-table::
   :header-rows: 1

   * - ``port_phase``
     - Segment buffers
     - Phase-track buffers
   * - 0
     - framer write
     - backward slot ``b`` writes ``T_b``
   * - 1
     - backward read (either slot)
     - forward slot 0 read
   * - 2
     - forward read or write-back (either slot)
     - forward slot 1 read
   * - 3
     - streamer read
     - idle

A word carries six symbols or ten phases, so one access in four cycles gives
1.5 symbols or 2.5 phases per cycle. Every requester has at least 1.5 times
its peak need.

.. list-table::
   :header-rows: 1

   * - Requester
     - Peak need
     - Granted
     - Ratio
   * - Framer write
     - 1 symbol per cycle
     - 1.5 symbols per cycle
     - 1.5
   * - Backward read, one slot on one buffer
     - 1/3 symbol per cycle
     - 1.5 symbols per cycle
     - 4.5
   * - Forward read and write-back, one slot on one buffer
     - 2 accesses per 18 cycles
     - 4.5 accesses per 18 cycles
     - 2.25
   * - Streamer read
     - 1 symbol per cycle
     - 1.5 symbols per cycle
     - 1.5
   * - Track write or read, one slot
     - 1/3 phase per cycle
     - 2.5 phases per cycle
     - 7.5

A read presented in cycle ``c`` returns its data to the requester, already
selected by buffer number, in cycle ``c + 5`` (``RD_LAT``). The five stages
are the central request register, the wrapper's input register, the macro,
the wrapper's output register and the central return register.

The wrapper registers the macro's address, data, write and enable inputs and
its read data beside the macro. Its data register bank is clock-gated by a
valid write. The macro inputs need about 50 ps of hold, which delay cells in
the wrapper supply.


Clocking
--------

``clk_core`` is the only clock. It is the chip's 4.4 GHz converter clock
divided by four, and the chip delivers the divided clock to this pin. Scan
shift runs at 100 MHz on the same pin (mode ``shift``, 10 ns), and the
functional mode is ``func`` (909 ps).

The clock pin sits at the centre of the north edge. The tree runs a balanced
trunk east and west from the centre on M5 to M7 and must hold insertion delay
under 350 ps and skew under 80 ps at the SS, TT and FF corners, so that the
chip can balance eight copies. Flip-flops use LVT cells, and the tree's
buffers and the clock-gate copies SLVT cells.
The project's scripts report insertion delay and skew at each corner, and the
figures are reported in runs/ and the README.

The tree is built in the layout as follows.

* Every clock gate is cloned, so that each copy clocks at most 24 nearby
  registers from their centre, and a group of more than 12 is halved again
  while it spans more than 20 um. A gate over 126 registers along a macro
  edge reaches them about 86 ps later than one over 16 registers in a row.
  Clones share the gate's enable and test enable, so each register keeps
  the gated clock of the RTL. The copies are SLVT cells like the tree's
  buffers, so that a copy and a leaf buffer stay matched from SS to FF.
* The tree is built by a project script (``flow/clock_trunk.tcl``) from the
  strip's shape, and the flow's tree builder builds none of it. A
  spine runs east and west along the middle of the core. Two root buffers
  sit under the clock pin, one for each half of the spine, and each drives
  a spine buffer at a quarter or three quarters of the width. Each of those
  drives two more, and each of those drives the taps of four columns. The
  core's width of 412.56 um is cut into 16 columns of 25.785 um, and each
  column has one tap for its northern half and one for its southern half.
  Every tap is thus at the same depth, and no tap net reaches more than a
  quarter of the core's height. The spine nets have the default width on
  every layer and twice the default spacing on M6 and M7.
* The ECO stage puts one BUFx24 trim buffer between ``clk_core`` and the
  two roots, so that the mean clock arrival stays within 10 ps of release
  1.0's and the clock pin drives one cell.
* Under each tap, the leaf drivers of its half column are grouped by tens
  under branch buffers. A leaf driver is either a clock-gate copy or a
  buffer over at most 24 free registers of one column, so every register
  is seven cells from the clock pin: the trim buffer, a root, two spine
  buffers, a tap, a branch and its leaf driver.
* Taps and branches are first sized for their number of loads. Each level
  is then resized a step at a time toward the median stage delay of its
  level, and the branches and leaf drivers again toward the median arrival
  at their registers, on the placement estimate with M5's resistance.
* The SRAM clock pins are taken off the clock net before the tree is
  built. Each SRAM then gets a buffer of its own beside its clock pin, fed
  from one of two feed buffers, one driven by each root beside the spine
  buffer under it, through four BUFx2 beside its own buffer
  (``SRAM_CLOCK_DELAY``). The macro is clocked about 30 ps ahead of the
  mean register at SS and 25 ps at FF, so that the skew over every sink of
  ``clk_core`` stays within 80 ps, and the registers' tree and its roots'
  load are those of a tree without the delay buffers. The write path keeps
  about 490 ps of setup slack at SS and the read path about 325 ps. The
  advance no longer covers the macro inputs' 50 ps of hold, so hold repair
  puts about 1,100 buffers on them (run cts-8).
* Each scan chain is reordered once the tree is built, so that the
  registers of one clock net follow each other (section Scan and clock
  gating).
* The SDC is read again once the tree is built, so that the port budgets
  count from the built tree's mean arrival. Slew and capacitance are then
  repaired with a 20 % margin, since the clock-gate copies and the
  reordered scan links join their nets after the placement repair, and
  setup and hold are repaired at SS and FF together.
* Global routing takes the clock nets on M5 to M7 and keeps more of M2 and
  M3 free than of the layers above.
* The complex gates with five to seven pins (AO221, AO32, OA222, OA211 and
  OA22) keep a free site on either side in every legalization, because
  they drew the first routing pass's M2 violations at 20 to 90 times a
  buffer's rate.

The routed database is extracted in a session of its own, because extraction
reorders the wires and the detailed router then reads them on the wrong
layers. An ECO stage reads that extraction for SS and FF, reports setup and
hold, and, when asked for (``ECO_REPAIR=1``), sizes cells for setup and adds
hold buffers to a 5 ps margin. Only the new and resized cells move. Nets that
the incremental global router strips but the repair leaves unchanged get
their old wires back, so only the nets of changed cells are routed again.
The stage then places the fill cells.


Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``. It is registered at
the pin and again in a replicated register tree (``cr_reset_tree``) that
gives each unit its own copy. The second stage is the internal reset, so it
follows the pin by exactly two clock edges. The input stream passes through
the same two register stages (``cr_input_stage``) before the framer, so each
beat arrives together with the reset state that applied when it was sampled.
A beat sampled with ``rst_n`` high is therefore accepted even in the first
cycle after reset. The rules seen at the ports are given in *Carrier recovery
interface*, section Reset.

Every valid, state and counter register is reset. Datapath registers may go
without reset. The clock gate of each table entry is enabled while the
internal reset is asserted, so that every reset, the power-up reset
included, loads the default entries through the gated clock. A four-state
simulation checks that no control output is unknown after reset.


Scan and clock gating
---------------------

Every clock gate is the kit's ``ICGx1_ASAP7_75t_L`` inside the one wrapper
module ``cr_clock_gate``, with the test enable tied to ``scan_en`` so that
gated registers shift. Gating is coarse and one level deep. It serves
register banks of 16 bits or more that share one load enable, which are each
table entry, the job parameters of each recursion slot and the data registers
of each memory wrapper. A clock gate never drives another, so gated and free
branches of the tree have the same depth.

The design is full scan with eight chains. A project script swaps every
flip-flop for its SDFH twin after the floorplan, because the flow's
scan_replace fails on ASAP7, and stitches the chains by location after global
placement. The flip-flops are split by x into eight stripes of equal count,
and each chain runs south through its stripe's west half and north through
its east half, in bands of four rows, so that it starts and ends on the north
edge beside the scan pins. SDFH has only an inverting output, so every stage
inverts. The chains balance to within one flip-flop (2,102 and 2,103), and no
chain ends on the reset pin's register. A chain link has no logic between
one flip-flop's QN and the next one's SI, so a link between registers on
different clock nets carries their whole skew into a hold check. Once the
tree is built, each chain is therefore stitched again with the registers of
one clock net next to each other, in the order in which the nets first
appear along it, which keeps the chain's course and its ends. The scan ports get buffers at the
pins, and the tie on ``scan_out`` is replaced by the chain. The flow times ``scan_en``
as an ordinary input, so that it is buffered as a tree and the shift paths
get hold repair, and the sign-off modes hold it by case analysis. The RTL declares ``scan_in[7:0]`` and ``scan_out[7:0]``,
leaves ``scan_in`` unread and ties ``scan_out`` low, and ``scan_en`` is held
at 0 in functional mode. A scan shift simulation runs through every chain.
The chain lengths are reported in runs/ and the README.


Spare cells
-----------

Spare cells let the chip team make a logic change in metal alone. They are
placed in groups on a regular grid over the logic area, so that every
standard cell has a group within about 30 um. The logic area is found from
the layout: the x spans between the macros (with their 1.08 um halo) and
the core edges give the two end channels, the two inner channels and the
central region. Each span gets as many columns as it needs at a pitch of at
most 24 um, evenly spread, which gives one column in each channel and ten
in the central region (22.3 um apart). Five rows at 20.7 um cover the core
height. The grid therefore holds 14 × 5 = 70 groups. A cell under or over
the middle of a macro pair is farthest from a group, about 29 um, and a
cell in the central region is at most about 15 um from one. The first grid
(26 um, four rows at 25.9 um, 52 groups) left a cell under a macro pair
30.5 um from its nearest group (route-19).

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Connection
   * - ``INVx1``
     - 2
     - input tied low, output open
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - inputs tied low, output open
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - 1 each
     - inputs tied low, output open
   * - ``SDFHx1``
     - 2
     - D tied low, CLK on ``clk_core``, SE on ``scan_en``, SI and QN in a
       scan chain
   * - ``TIELOx1``
     - 1
     - drives every tied input of the group

The gate of each function is the narrowest whole-drive LVT cell, the
flavour of the functional flip-flops, and the tie cell is the library's
tie-low cell, both found by query. A group is 6.16 um of row, 1.66 um², so
the 70 groups add 840 cells and 116 um², 0.3 % of the core. The gates and
the tie cells are dont_touch. The flip-flops are not, because a dont_touch
flip-flop stops the tree builder. They are clock sinks like any other, and
the chain stitching after global placement takes them into the balanced
chains, so the chains hold 140 more flip-flops. A metal-only change that
uses a spare flip-flop rewires D and Q alone and keeps full scan. Spares
are placed after global placement, at their grid points, and detailed
placement makes them legal. They are counted apart from the functional
cells.


Floorplan
---------

The outline is a 4:1 rectangle with the long edges north and south.
Utilization is counted as cells and macros over the core and starts at 54 %.
With the estimate of 7,500 um² of cells and 8 × 1,405 um² = 11,240 um² of
macros (16.72 by 84 um each), the core is about 34,700 um², or 372 by 93 um.
The outline is sized once ``TABLE_ENTRIES`` is set, from a netlist in which
the scan flip-flops are counted at their SDFH area (0.3645 um² against
0.2916 um² for DFFHQN), and is frozen at RTL freeze. The frozen outline and the
measured utilization are reported in runs/ and the README.

The macros stand upright with their pin edge facing a logic channel. A macro
facing west is placed in R0, because the macro's pins lie on its west edge,
and a macro facing east is mirrored (MY). Back-to-back macros abut.

.. list-table:: Macro row from west to east
   :header-rows: 1

   * - Position
     - Instance
     - Pins face
     - Orientation
     - Wrapper placed in
   * - west channel
     -
     -
     -
     - holds the wrapper of S0
   * - S0
     - ``u_seg0/u_ram``
     - west
     - R0
     - west channel
   * - S1
     - ``u_seg1/u_ram``
     - east
     - MY
     - second channel
   * - second channel
     -
     -
     -
     - holds the wrappers of S1 and S2
   * - S2
     - ``u_seg2/u_ram``
     - west
     - R0
     - second channel
   * - T0
     - ``u_trk0/u_ram``
     - east
     - MY
     - central region
   * - central region
     -
     -
     -
     - holds the wrappers of T0 and T1
   * - T1
     - ``u_trk1/u_ram``
     - west
     - R0
     - central region
   * - S3
     - ``u_seg3/u_ram``
     - east
     - MY
     - third channel
   * - third channel
     -
     -
     -
     - holds the wrappers of S3 and S4
   * - S4
     - ``u_seg4/u_ram``
     - west
     - R0
     - third channel
   * - S5
     - ``u_seg5/u_ram``
     - east
     - MY
     - east channel
   * - east channel
     -
     -
     -
     - holds the wrapper of S5

The central region is about 190 um wide. The framer, the estimator and the
table sit toward the north edge, close to the input pins, and the recursions,
the combiner and the streamer toward the south edge, close to the output
pins. At 372 um the four channels share the remaining width of about 48 um.
The end macros lie about 170 um from the centre, so every bus between a
wrapper and the central region is registered at both ends and has one full
cycle to cross. Each half of the row carries about 700 horizontal wires. They
run on M6 over the inner macros, which block M1 to M4, and on M2, M4 and M6
in the bands above and below the macros.

Input pins sit on the north edge above the framer and output pins on the
south edge below the streamer. The input stage and framer are held under the
input pins through placement by an exclusive region. It spans the s_axis pin
row with 9.72 um on each side (140.0 to 215.2 um) and lies 10 rows below the
north edge, so that the port buffers and the clock root keep the edge. It is
only as tall as the 606 cells need at a fill of 60 % (19 rows, 5.1 um), so
they spread across its whole width and the middle 90 % of them covers every
input pin: at a fill of 45 % (25 rows) they gathered under the middle of the
row and the east-most pin fell outside (run place-8). The
region is removed after detailed placement, so the tree and the repairs
after it legalize without it. The streamer is not fenced. Its cells
covered the output pins without help in release 1.0 (route-15), since it
gathers the read data of every segment buffer; with revision 2.0's
placement three m_axis pins at the east end of the row lie outside the
middle 90 % of them (run place-8). Each output I/Q bit has the x position of the
input bit with the same number. The clock, reset and scan pins are on the
north edge, with the clock pin at the centre. The pin order is kept in the
pin-order file that is handed to the chip.


Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has followpin
rails on M1 and M2, vertical straps on M5 every 10.8 um that also cross the
macros' M4 supply pins, and straps on M8 and M9 every 8.64 um. Each M2 rail
that an M5 strap crosses takes a via stack through M3 and M4 beside the
cells' pins, so the M5 pitch is kept wide: at 10.8 um the drop was 1.25 % on
VDD and 1.27 % on VSS (route-11), against 0.91 % and 0.79 % at 5.4 um
(route-7). The M8 and M9 pitch divides the block width, and the M8 straps
run to both side edges, so the straps of eight abutted copies line up and
join. The supply pins are the M9 straps.

The specification's limit on static IR drop is 2 % on each rail, analysed
with 2 mW for each macro and the cells' power from the workload run. The
measured drop is reported in runs/ and the README.


Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 °C) with 5 % OCV and 27 ps uncertainty, and
hold at SS and FF with 8 ps uncertainty. The input delay is 400 ps and the
output delay 360 ps, since both neighbours abut.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - 909 − 27 = 882 ps
   * - Input pin to first register
     - 909 − 400 − 27 = 482 ps, with the first register placed at the pin
   * - Last register to output pin
     - 909 − 360 − 27 = 522 ps, with the last register placed at the pin and
       no logic after it
   * - Macro read
     - 218 ps clock to output in the typical view, planned as 316 ps at SS
       (1.45 times, as the kit's cells slow), into the wrapper's register
   * - Wrapper to central region
     - one cycle for at most 200 um on M4 to M7
   * - Recursion step
     - three cycles against the four allowed

Port budgets count from the mean clock arrival at the registers, to which the
chip balances the eight copies, so the insertion delay is not charged to
them a second time. Reply and tag multiplexing sits ahead of the output
registers.

The macro's Liberty is typical only. Sign-off times it with a 10 % derate,
which gives 240 ps, so a wrapper read path needs about 76 ps of slack at SS
to meet the planned 316 ps. Every figure that rests on the typical-only
view is an estimate. Logic between registers is held to about 25 gate
levels.

The Vt mix uses LVT for flip-flops, SLVT for the clock tree's buffers and on critical paths
up to the specification's 28 % of cells, and RVT where it saves leakage.
Setup and hold slack at each corner are reported in runs/ and the README.


Verification
------------

The reference model in ``model/`` computes every figure above exactly, and
its stimulus generator writes frames of the four constellations with
frame-by-frame changes, frequency offsets up to 1e-4 of the symbol rate,
phase noise and white noise, together with the expected output. The
self-checking testbench ``tb/carrier_recovery_tb.sv`` is written from this
specification and *Carrier recovery interface* by another author, reads
these vectors and compares every output beat.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Content
   * - qpsk, psk8, apsk16, apsk32
     - One constellation alone, normal and short frames with pilots,
       frequency offset, phase noise and white noise
   * - mixed
     - Frame-by-frame changes among the four constellations and several
       table entries
   * - workload
     - All eight frame types with frame-by-frame changes, data at 0.5 per
       cycle with bursts at the bound, ending with a status read that expects
       every flag clear. Prints ``FIGURE throughput_msps`` and gives the
       activity for power
   * - config
     - Table writes and reads during traffic, a read right after a write,
       reads at the outstanding bound and beyond it, status read and clear
   * - flush
     - A stream that ends with a flush, and a flush in mid-frame followed by
       recovery at the next frame start
   * - overflow
     - Input beyond the burst bound, overflow and recovery at a later frame
       start
   * - errors
     - Conflicting tags, an over-long segment, an index beyond
       ``TABLE_ENTRIES`` (when it is below 32) and phases within one 12-bit
       step of a full turn
   * - reset
     - Reset alone in mid-traffic, and a frame start in the first cycle
       after reset
   * - review
     - A frame start between the header and the data word of a write, a
       frame before any write after power-up, a frame start in the first
       cycle after a reset in mid-traffic that selects a rewritten entry, and
       frames cut short after a further reset, on which the track write
       interlock of ring 0 holds the backward pass
