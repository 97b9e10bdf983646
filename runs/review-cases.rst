Second review cases: packet split by a frame start, three live tracks, table after reset
========================================================================================

Three cases from a second review of the specification were each run on the
design as it stood (commit 8ebeaeb). All three held, so the RTL was not
changed. Rows R12 to R14 of the review table record them.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Result
   * - A frame start between the header and the data word of a write, then a
       second frame with the same index
     - bench run ``review`` (Verilator, seeds 1 to 3, and Icarus)
     - ``BENCH PASS``. The first frame uses the old GAIN0 of entry 7 and the
       second the new one; the read after the data word returns ``0006e``.
   * - Back-to-back 16APSK normal frames put a third track into a ring
     - ``python3 -m model.schedule`` with a per-word check, and bench runs
       ``apsk16`` and ``workload``
     - 905,256 track words written over the standard set, none over an unread
       word of another track; up to three live tracks in a ring and one
       reader at a time. The bench runs pass.
   * - A frame before any write after power-up, and a frame start in the
       first cycle after a mid-traffic reset that selects a rewritten entry
     - bench run ``review``
     - ``BENCH PASS``. Both frames are decided with the default entry, and
       reads after the reset return the defaults (``00040``, ``0006e``).

The schedule model's own line for the 16APSK case::

    16APSK normal frames: 6480 track words written, 0 over an unread word, up to 3 live tracks and 1 tracks read at once in a ring

Each new check was seen to fail on a deliberately broken scratch copy of the
RTL or the model, outside the repository:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - What it printed
   * - Frame snapshot taken two edges late, so that it sees the data word
       after the frame start
     - ``cycle 14989: symbol tdata 1d521 tuser 1c8, expected line 3252: S
       1c921 1c8 1 3`` and ``BENCH FAIL``
   * - Entry clock gates not enabled during reset
     - ``cycle 7446: symbol tdata 44c6c tuser 1c1, expected line 10: S 44c6c
       1c9 0 0`` and ``BENCH FAIL``
   * - Defaults loaded at power-up only
     - ``cycle 29663: reply tdata 0006e tuser 1d0, expected line 14052: R
       00040 1d0 fffff`` and ``BENCH FAIL``
   * - Ring with the two-track placement and a check against one older
       track only
     - ``apsk16``: ``cycle 36606: symbol tdata b6f9c tuser 084, expected line
       14046: S f0d30 084 0 9`` and ``BENCH FAIL``
   * - Schedule model with the two-track placement and no interlock
     - ``track words written 905256, over an unread word of another track
       8322`` and ``FAIL``

Interlock stimulus within the segment spacing
---------------------------------------------

The segment spacing added to the input contract (*Carrier recovery
interface*, section Input contract) put the frames cut short of bench run
review outside the contract. The five segments before its closing frame held
4,830 data symbols, 210 fewer than D = 5,040. The last cut frame was
lengthened from 1,540 to 1,750 data symbols, and its tail of 310 brings those
five segments to exactly 5,040. The three frames before it, which set up the
three tracks of ring 0, are unchanged, and so are the 2,000 idle cycles ahead
of the closing frame. The schedule model's copy of the stream was changed
with it. Regenerating the vectors changed review.in and review.exp only, and
``make check-vectors`` passes.

The vector generator now checks the segment spacing of every bench run and
stops below D unless the run is marked with its reason. Flush is the one
marked run (4,611 data symbols). Fed the old stream through a wrapper that
changes the last cut back to 1,540, it stops::

    RuntimeError: review: 4830 data symbols in the five segments before an opening, below D = 5040

With the old stream the schedule model fails as well::

    frames cut short: five segments of 4830 data symbols before an opening, outside the segment spacing, slack 2056 cycles
    FAIL in 11.2 s

The bench does not report the hold. It was counted by a top module around
the testbench, kept outside the repository, which counts the turns of
backward slot 0 in which ``cr_read_path`` has a full word to inject and the
ring withholds write permission. For the tied-high run a copy of the RTL had
``write_ok`` of ``cr_track_ring`` set to 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last frame 1,540 (before)
     - Last frame 1,750 (after)
   * - Data symbols in the five segments before the closing frame
     - 4,830
     - 5,040
   * - Schedule model, writer held by the interlock
     - 533 cycles
     - 533 cycles
   * - Schedule model, slack
     - 2,056 cycles
     - 2,476 cycles
   * - RTL, injection turns of backward slot 0 held
     - 198 (594 cycles, 64,032 to 64,625)
     - 198 (594 cycles, 64,032 to 64,625)
   * - RTL, both forward slots fetching from ring 0
     - 87 cycles
     - 87 cycles
   * - Bench run review (Verilator)
     - ``BENCH PASS`` (seed 1)
     - ``BENCH PASS`` (seeds 1 to 3)
   * - Bench run review, write permission tied high
     - ``BENCH FAIL``
     - ``BENCH FAIL``

Tied high, both streams fail at the same symbol, number 1,300 of the
1,390-symbol second track::

    cycle 64458: symbol tdata 1811a tuser 0c8, expected line 21190: S 368cb 0c8 7 19
    BENCH FAIL

The sign-off bench on the new vectors passes all twelve runs::

    PASS  bench        15 of 15 items passed, 54 s

Icarus was not run on the new vectors. The earlier figures of 168 cycles in
which both forward slots read ring 0, and of 31 cycles between the start of
the third track and the last read of the first, were not reproduced. Counted
as above, both slots fetch from ring 0 at once for 87 cycles, both hold a
ring 0 job at once for 171 cycles, and the third track starts 54 cycles
before the last fetch of the first.

Weaknesses found and not yet answered:

- The ring interlock binds in the bench run review, on frames cut short
  after a reset and within the input contract, and with its write
  permission tied high that run fails. It has not bound on standard frames.
- Both forward slots fetch from ring 0 at once for 87 cycles in the same
  run, so the compare against the second reader is exercised.
- Bench run flush falls below the segment spacing (4,611 data symbols).
  It is a strict run, so an overflow would fail it, but no bench run drives
  a stream below D into an overflow (review row R16).
- An entry is written one register at a time, so a frame start between two
  writes to one entry uses a mix of old and new registers. This is the
  specified outcome (*Carrier recovery interface*, section Requests that
  meet); software that changes a whole entry must do so while no frame start
  selects it.
