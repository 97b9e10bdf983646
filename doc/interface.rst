Carrier recovery interface
==========================

The block has one clock, a valid-only input stream from the front end, a
valid-only output stream to the demapper and the scan ports. Configuration
packets travel in band on the input, and their replies on the output. Every
port is sampled or driven on the rising edge of ``clk_core``.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - The only clock, 909 ps in functional mode and 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk_core``
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid. There is no ``tready``, and the input is never held
       off
   * - ``s_axis_tdata``
     - in
     - 20
     - I in bits 9:0 and Q in bits 19:10, signed two's complement. A
       configuration beat carries a 20-bit packet word instead
   * - ``s_axis_tuser``
     - in
     - 9
     - Input tags (table below)
   * - ``m_axis_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``m_axis_tdata``
     - out
     - 20
     - Derotated I in bits 9:0 and Q in bits 19:10. A reply beat carries the
       20-bit register value instead
   * - ``m_axis_tuser``
     - out
     - 11
     - Output tags (table below)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, connected when the chains are stitched in layout
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, tied low in the RTL and driven by the chains in
       layout

The parameter ``TABLE_ENTRIES`` sets the number of constellation table
entries and may be set from 16 to 32. The released block has 16, the top
level's default, so entry indices 16 to 31 are out of range.

Release 1.0 is the frozen design. Release 1.1 is the same layout with ECO 1,
which adds the read-only frequency register FREQ at address 30 (section
Frequency register), and release 2.0 has FREQ in its RTL. Releases 1.1 and
2.0 have FREQ at address 30, and in release 1.0 address 30 reads as 0 like
addresses 13 to 29. Everything else in this document holds for every
release.


Input stream
------------

.. list-table:: Bits of ``s_axis_tuser``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - frame start
     - First symbol of a header
   * - 1
     - pilot
     - Pilot symbol
   * - 2
     - header
     - Header symbol
   * - 3
     - configuration
     - Configuration word, which is not a symbol
   * - 8:4
     - index
     - Constellation index of the frame, read on a frame start only

Each accepted beat with ``s_axis_tvalid`` high belongs to exactly one class.

.. list-table:: Beat classes
   :header-rows: 1

   * - Class
     - ``tuser[3:0]``
   * - Data symbol
     - 0000
   * - Header symbol
     - 0100
   * - Frame start (first header symbol)
     - 0101
   * - Pilot symbol
     - 0010
   * - Configuration word
     - 1000
   * - Conflicting tags
     - any other value

A beat with conflicting tags (more than one of bits 1 to 3 set, or bit 0
without bit 2) is ignored and sets the status flag CONFLICT, whatever the
state of the framer. Configuration words occupy no symbol position.


Framing
-------

A reference is either a header run or a pilot run. A header run is a frame
start and the header symbols after it. A pilot run is a sequence of pilot
symbols. Configuration words inside a run do not break it. A run ends at the
first beat of another class, which is a data symbol, a pilot symbol after
header symbols, or a frame start. A segment is the run of data symbols
between two references, of length ``L`` from 1 to 1,440. Its opening
reference is the reference before it, and its closing reference is the one
after it.

The framer is either waiting for a frame start (after reset, a flush, an
overflow, an over-long segment or an index error) or inside a frame. While it
waits, it ignores data, pilot and header symbols other than a frame start,
and sets no flag for them.

A frame start always starts a header run and a new frame, in either state.
The constellation index is latched, and the table entry of that index is
copied into the frame's snapshot at the frame start beat. Every segment of
the frame uses this snapshot.

In a frame the rules are these:

* A data symbol with no open segment opens one in the next free segment
  buffer.
* When a reference run ends while a segment is open, that reference closes
  the segment. It is also the opening reference of the next segment. A
  reference followed directly by another reference opens no segment, and the
  later one becomes the opening reference.
* A segment whose closing reference is a header ends its frame, and its last
  symbol is tagged last-of-frame. A segment whose opening reference is its
  frame's header is the frame's first segment, and its first symbol is tagged
  first-of-frame. Where a pilot run follows the header directly, the segment
  after the pilot run is the frame's first segment.
* A header symbol without the frame-start bit joins a header run in
  progress. Anywhere else it is ignored and ends no run.

Every data symbol of a segment comes out once, derotated and in input order.
Header, pilot and configuration beats produce no output symbol. The output of
a frame's last segment waits for the header of the next frame, or for a
flush.

A segment that is closed without a closing reference (by a flush or by the
over-long cut) is forward-only. It is corrected from its opening reference
alone, and each of its output symbols carries the error tag.


Input contract
--------------

The input stream must keep to these rules:

* **Burst bound.** In any window of ``n`` consecutive cycles at most
  ``n/2 + B`` data symbols are presented, with B = 448 data symbols
  (derived in *Carrier recovery block*, section Buffer count and burst
  bound). Pilot, header and configuration beats may come in every cycle.
* **Segment spacing.** When a segment opens, the five segments opened before
  it must hold at least D = 5,040 data symbols together (derived in *Carrier
  recovery block*, section Segment spacing). A segment opens at its first
  data symbol, and segments are counted as section Framing defines them,
  including those closed by a flush or by the over-long cut. The count
  starts again after a reset. A stream of whole DVB-S2 frames with pilots
  always meets this rule, because every frame has at least two segments of
  1,440 data symbols ahead of a last segment of at least 360.
* **Reference spacing.** Two successive references must end at least 64
  input beats apart. Every DVB-S2 frame with pilots has at least 360 data
  symbols between references. The outcome of a stream that breaks this rule
  is not defined.
* **Run lengths.** Header runs carry 90 symbols and pilot runs 36, as in the
  DVB-S2 standard (EN 302 307-1), section 5.5. The reference positions and
  distances are fixed for these lengths and are not adjusted for a run of
  another length.

The input can never be held off, because there is no ``tready``. A stream
that breaks the burst bound or the segment spacing can therefore find every
segment buffer in use when a segment opens. The block then sets OVERFLOW,
drops the rest of that frame and takes the next frame whose first data
symbol finds a free buffer (section Overflow). Segments opened before the
overflow are completed and sent normally. Frames cut short to a few data
symbols break the segment spacing. A segment of 1,440 data symbols followed
by four frames of one data symbol and another segment of 1,440, for example,
leaves 1,444 data symbols in the five segments before the next opening.


Output stream
-------------

.. list-table:: Bits of ``m_axis_tuser``
   :header-rows: 1

   * - Bit
     - Symbol beat
     - Reply beat
   * - 0
     - first data symbol of the frame
     - 0
   * - 1
     - last data symbol of the frame
     - 0
   * - 3:2
     - ring index
     - 0
   * - 4
     - 0
     - 1 (configuration reply)
   * - 5
     - error (segment is forward-only)
     - 0
   * - 10:6
     - constellation index of the frame
     - entry index of the request

A symbol beat carries {Q_out, I_out} in ``m_axis_tdata``. Its first bit is set
on the first symbol of the frame's first segment. Its last bit is set on the
last symbol of a segment that was closed by a header, by a flush or by the
over-long cut. The ring index is decided from the derotated symbol.

The output carries at most one beat per cycle. Symbols leave in input order,
and replies in the order of their requests. The relative order of the two is
free. A reply beat takes its reply slot (section Read replies). Symbol beats
may use any other cycle and any reply slot that carries no reply.

In every cycle in which ``m_axis_tvalid`` is low, including reset,
``m_axis_tdata`` and ``m_axis_tuser`` are zero, so an idle cycle never
carries a stale value.


Constellation table
-------------------

The table holds ``TABLE_ENTRIES`` entries of 120 bits each. Every entry has
the registers below, addressed by entry index and register address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0
     - MODULATION
     - 2
     - 0 QPSK, 1 8PSK, 2 16APSK (4+12), 3 32APSK (4+12+16)
   * - 1, 2, 3
     - RADIUS0 to RADIUS2
     - 10 each
     - Ring radius in input LSB, ring 0 innermost
   * - 4
     - THRESH01
     - 10
     - Decision threshold between rings 0 and 1
   * - 5
     - THRESH12
     - 10
     - Decision threshold between rings 1 and 2
   * - 6, 7, 8
     - GAIN0 to GAIN2
     - 8 each
     - Phase loop gain of each ring
   * - 9, 10, 11
     - OFFSET0 to OFFSET2
     - 12 each
     - Angle of the ring's first point in 2^-12 turn
   * - 12
     - FGAIN
     - 8
     - Frequency loop gain in 1/256
   * - 13 to 29
     -
     -
     - Read as 0, writes ignored
   * - 30
     - FREQ
     - 12
     - Frequency estimate, read only, at any entry index (section Frequency
       register; releases 1.1 and 2.0)
   * - 31
     - STATUS
     - 5
     - Status flags, at any entry index (section Status)

At reset entry ``i`` takes the defaults of modulation ``i mod 4``.

.. list-table:: Reset defaults
   :header-rows: 1

   * - Modulation
     - RADIUS0, 1, 2
     - THRESH01, 12
     - GAIN0, 1, 2
     - OFFSET0, 1, 2
     - FGAIN
   * - 0 QPSK
     - 300, 0, 0
     - 1023, 1023
     - 64, 0, 0
     - 512, 0, 0
     - 64
   * - 1 8PSK
     - 300, 0, 0
     - 1023, 1023
     - 32, 0, 0
     - 0, 0, 0
     - 64
   * - 2 16APSK
     - 95, 300, 0
     - 198, 1023
     - 64, 21, 0
     - 512, 171, 0
     - 64
   * - 3 32APSK
     - 57, 162, 300
     - 110, 231
     - 64, 21, 16
     - 512, 171, 0
     - 64

How the fields enter the arithmetic is given in *Carrier recovery block*,
section Arithmetic.


Configuration packets
---------------------

A packet is one or two configuration words. Symbols may come between the
words of one packet. The first word is the header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 19:18
     - Opcode (0 write, 1 read, 2 flush, 3 ignored)
   * - 17:13
     - Entry index
   * - 12:8
     - Register address
   * - 7:0
     - Not used

A write is the header followed by one data word, which is the next
configuration word on the input. The register takes ``data[width-1:0]`` and
the upper bits are not used. A write to an entry at or beyond
``TABLE_ENTRIES`` is ignored and sets INDEX, unless the address is 31. A
write to address 31 clears every status flag whose data bit is 1.

A read is a header alone. Its reply is one output beat with the register
value, zero-extended, in ``m_axis_tdata``. A read of an entry at or beyond
``TABLE_ENTRIES`` at an address other than 31 sets INDEX and returns 0, or
FREQ at address 30. The value is the one the register holds at the read's
beat, with the exception given for FREQ in section Frequency register.

A flush is a header alone (section Flush). A header with opcode 3 is a header
alone and does nothing. The entry index and register address of a flush or of
opcode 3 are not used.

A write updates its register at the beat of its data word. It takes effect
at the next frame start, because each frame uses its own snapshot. A frame
start sees every write whose data word was accepted before it, and no write
whose data word comes later. A frame start that falls between the header and
the data word of a write therefore uses the old value of that register, and
the next frame start uses the new one. Each write covers one register, so a
frame start between two writes to one entry uses the first new value
together with the old values of the registers written later.

Read replies
~~~~~~~~~~~~

Clock edges are numbered from edge 0, the first edge at which ``rst_n`` is
sampled high after a reset. A read whose header is sampled at edge ``a`` has
its reply placed on the output at edge ``e``, with ``m_axis_tvalid`` high in
the cycle after edge ``e``. Edge ``e`` is the smallest edge that meets all of
these:

* ``e mod 4 = 3``,
* ``e >= a + 8``,
* ``e`` is later than the reply edge of every earlier accepted read.

If that edge would be ``a + 24`` or later, the read is dropped. It gets no
reply and sets DROPPED alone, whatever its entry index.

This edge rule is normative. The bound on outstanding reads is the one that
it gives, so a read is dropped when four replies are already scheduled from
its earliest slot on. Of reads on consecutive beats with no reply pending,
the first five are accepted and the sixth is dropped, or the first six and
the seventh when the first read is sampled at an edge with ``e mod 4 = 3``.
For example, reads sampled at edges 0 to 5 get replies at edges 11, 15, 19,
23 and 27, and the read at edge 5 gets none because its edge would be 31.
Reads sampled at edges 3 to 8 get replies at edges 11 to 31, and the read at
edge 9 gets none because its edge would be 35. The reply queue of the
RTL holds five replies in addition to the output register.


Frequency register
~~~~~~~~~~~~~~~~~~

FREQ (address 30, releases 1.1 and 2.0) returns the block's frequency
estimate F, the residual carrier frequency that the block measures on the
references and uses to derotate. F is a 20-bit two's complement value in 2^-20 turn per
symbol. The reply carries F narrowed to 12 bits with saturation and
zero-extended, so ``m_axis_tdata`` bits 11:0 hold F when F is from -2,048 to
2,047, hex 7FF when F is larger and hex 800 when F is smaller, and bits 19:12
are 0. Bit 11 is the sign. A residual offset within the input contract of
*Carrier recovery block* (1e-4 of the symbol rate, about 105 LSB) is
therefore returned exactly.

FREQ is one register for the whole block. A read returns it at every entry
index. A read or a write at an entry at or beyond ``TABLE_ENTRIES`` sets
INDEX like any address other than 31, and the read still returns FREQ. A
write to address 30 is ignored.

F changes only when a segment is closed by a reference, at the end of that
segment's estimate:

* A frame's first segment loads the frequency measured on it, unsmoothed.
* Any later segment of a frame loads the smoothed value, from F and the
  segment's measurement with the frame's FGAIN, as section Arithmetic of
  *Carrier recovery block* gives it.
* A frame start does not clear F. A frame's first segment replaces it.
* A forward-only segment (closed by a flush or by the over-long cut) leaves
  F unchanged. A forward-only first segment of a frame is derotated with
  frequency 0, and F keeps the value of the earlier frame.
* Reset sets F to 0. The first reference after reset closes no segment, so F
  stays 0 until the segment closed by the second reference has its
  estimate.

A reference run ends at the beat that section Framing names: the first
data symbol, frame start or, after header symbols, pilot symbol that follows
it. If that beat is sampled at edge ``e``, F takes its new value at edge
``e + 63``. A read whose header is sampled at edge ``e + 60`` or later returns
the new value, and a read sampled at edge ``e + 59`` or earlier returns the
old one, because a read takes its value four edges after its header. Where
the run's last beat is followed directly by the beat that ends it, ``e`` is
one edge after that last beat. Idle cycles and configuration words between
them delay ``e``. The reply schedule of section Read replies is the same for
FREQ as for every other address. The reference spacing rule of section Input
contract keeps a second reference from ending before F has its new value.


Status
------

The status register (address 31 of any entry) holds five sticky flags. Each
is set by the beat that causes it and is cleared only by a write to address
31 with its data bit set, or by reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - OVERFLOW
     - A data symbol that needs a segment buffer when none is free
   * - 1
     - LONG
     - The 1,441st data symbol of a segment
   * - 2
     - INDEX
     - A frame start, write or accepted read whose index is at or beyond
       ``TABLE_ENTRIES`` (address 31 aside)
   * - 3
     - CONFLICT
     - A beat with conflicting tags
   * - 4
     - DROPPED
     - A read beyond the reply bound

The index fields are 5 bits wide. In the released block, with
``TABLE_ENTRIES`` = 16, indices 16 to 31 set INDEX. With ``TABLE_ENTRIES`` =
32 every index would be in range and INDEX could never be set.


Reset
-----

The internal reset follows ``rst_n`` by exactly two clock edges, and the
input passes through two registers that keep each beat in step with it. An
input beat is accepted if and only if ``rst_n`` is sampled high at the same
clock edge as the beat. The first accepted beat is thus the one sampled at
edge 0, the first edge at which ``rst_n`` is sampled high. A beat sampled
together with ``rst_n`` low is dropped.

When ``rst_n`` is first sampled low at edge ``r``, beats already in the
output pipeline can still appear after edges ``r`` and ``r + 1``, two at most.
From edge ``r + 2`` ``m_axis_tvalid`` is low until the block has new output.

Every reset, the power-up reset included, loads the default entries. A
frame start in the first accepted beat after reset uses the default entry of
its index, and entries written before a reset must be written again.

Reset returns every state to its initial value:

* every table entry takes its default,
* every status flag is cleared,
* the reply queue is emptied, and pending replies are not sent,
* a write packet whose data word has not arrived is discarded,
* every segment is discarded, including one that is partly sent,
* the framer waits for a frame start.


Errors and recovery
-------------------

Overflow
~~~~~~~~

A data symbol that opens a segment needs a free segment buffer. If none is
free, OVERFLOW is set, the symbol is dropped and the framer waits for a frame
start, so the rest of the frame is dropped. Segments closed earlier are not
affected and come out normally. A frame start itself needs no buffer, and the
next frame is taken if a buffer is free at its first data symbol.

Over-long segment
~~~~~~~~~~~~~~~~~

The 1,441st data symbol of a segment sets LONG and is dropped. The open
segment is closed without a closing reference and is forward-only, with its
last symbol tagged last-of-frame. The framer then waits for a frame start.

Index error
~~~~~~~~~~~

A frame start whose index is at or beyond ``TABLE_ENTRIES`` sets INDEX, and
the frame is discarded. Its header run still serves as the closing reference
of the previous frame's open segment, and the framer then waits for a frame
start. The header of a frame that overflows at its first data symbol likewise
closes the previous frame's last segment.

Flush
~~~~~

A flush closes the open segment, whether it is filling or waiting for a
closing reference run that is in progress. The segment is closed without a
closing reference and is forward-only, with its last symbol tagged
last-of-frame. A reference run in progress is abandoned, and the framer waits
for a frame start. With no open segment a flush only makes the framer wait.
A flush thus lets a stream end without a further header.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read and a write to one table register
     - They act in beat order. A read in any beat after the write's data
       word, even the next one, returns the written value. A read before it
       returns the old value.
   * - A write to an entry that a frame in flight uses
     - The table is updated, and the frame keeps the snapshot taken at its
       frame start. The next frame start that selects the entry sees the new
       value.
   * - Reply beats against output symbols
     - The order between replies and symbols is free. A reply takes its
       reply slot, and symbols use the other cycles. Each stream keeps its
       own order.
   * - A flush while a closing reference run is in progress
     - The segment is closed without that reference, as a forward-only
       segment with the error tag on every symbol, and the run is abandoned.
   * - A frame start while every segment buffer is in use
     - The frame start is accepted and its header closes the previous
       frame's open segment. If no buffer has become free by the frame's
       first data symbol, OVERFLOW is set and the frame is dropped (section
       Overflow).
   * - A status event against a clear of the same flag
     - They act in beat order. An event from a beat before the clear's data
       word is cleared, and one from a later beat stays set. A status read
       reports the events of every earlier beat.
   * - Reads beyond the bound
     - The read is dropped without a reply and sets DROPPED alone. Later
       reads are answered as soon as the queue has room.
   * - A configuration packet split by symbols
     - The packet's words are taken in the order of the configuration beats,
       and the symbols between them are handled normally.
   * - A frame start between the header and the data word of a write
     - The frame uses the old value of the register. The write takes effect
       at its data word, and the next frame start that selects the entry
       uses the new value.
   * - A frame start between two writes to one entry
     - The frame uses the value of the first write and the old value of the
       register that the second one writes.
   * - A frame start in the first accepted beat after reset
     - The frame uses the default entry of its index, whatever the entry
       held before the reset.
