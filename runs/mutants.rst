Mutants: the RTL as Yosys reads it, and the survivors
=====================================================

First run: the bench failed on Yosys's reading
-----------------------------------------------

The first ``signoff run --only mutants`` stopped before drawing any mutant::

    ERROR mutants      0 of 1 items passed, 48 s
    error run: with no mutant on, run test=qpsk of carrier_recovery_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: cycle 7423: symbol
    tdata 00000 tuser 000, expected line 7: S cf729 000 0 0

The same bench passed on the RTL in Verilator. Simulating Yosys's flattened
reading with each module in turn replaced by its Yosys reading narrowed it to
``cr_forward``; running both readings of ``cr_forward`` side by side showed the
write-back word carrying lane 0 only. The word was built in a combinational
block by a variable part-select assignment inside a generate loop, which
Yosys (read_slang) and Verilator read differently. It is now built lane by lane
with an explicit select, and both readings agree. Synthesis reads the RTL the
same way, so the netlist would have carried the fault.

Survivors
---------

After the fix, at commit d508c34: 26 of 30
caught over all modules and 15 of 20 in control logic. Two survivors were
answered with better tests: header symbols after a frame start now carry other
constellation indices (the framer must read the index on the frame start only),
and the config run reads back all thirteen registers of every table entry
after writing one of each. The run at commit 614bdd1 then caught 27 of 30 and 16 of 20.

The run at commit ce88ac6 gave the same 27 of 30 and 16 of 20 with the same
seven survivors.

Four survivors answered
-----------------------

Each of the four survivors that had no test was traced through the RTL to the
ports. Three change what leaves the block for some legal input and now have a
test. The fourth changes no port and no other register.

``cr_seq_divider.v:42`` inverts the ``done`` value of the segment control's
divider in every cycle without a start, so ``done`` is high while the divider
is idle and during every step but the last. The segment control then takes a
division as finished one cycle after it begins, marks the segment's step
``dw`` as ready and frees the divider. A second segment that closes within
the 16 cycles of that division restarts the divider, and the first segment
keeps a partial quotient as its ``dw``. Since references end at least 64
beats apart, two segments close this close together only when a flush follows
the data symbol that ended a reference run. The flush run now has that case
after its first frame: the next frame's header closes the last segment of the
16APSK frame, and a flush one beat after the next frame's first data symbol
closes a one-symbol segment.

``cr_backward.v:145`` leaves backward slot 1's ``write_pending`` out of the
reset. A reset that arrives while the slot holds a finished track word leaves
the flag set. The slot then writes a track word every four cycles, and
because its word count and last word are both zero after reset, it reports
the pass done each time, which marks buffer 0's backward pass finished before
it has started. The flag is set for one to four cycles in every 30, so the
reset must land in that window. The third reset of the reset run now comes
4,989 data symbols into its 8PSK frame instead of 5,000, which puts the first
internal reset edge one cycle into a four-cycle window. A later change of the
backward path's timing can move the window, and the mutant check will then
show this mutant again.

``cr_backward.v:179`` sets bit 2 of slot 1's ``inject_word`` at every
injection, so the word that the slot asks the ring about runs ahead of the
word it writes (4, 5, 6, 7, 12, 13 and so on, about twice as far) and wraps
the 256-word ring on a full track. The slot then waits for words of older
tracks that the interlock rule lets it pass. Output values and order stay the
same. In the workload the slot stalled for up to 783 cycles at once and
output symbols left up to 780 cycles late, which no existing check measures.
A copy of the schedule model with the same check kept every case of the
standard set at B = 448, but one random mix of 160 came within 13 cycles of
an overflow where the model without the mutant had 477. Its first frames
reproduce the effect in RTL: a short QPSK frame whose last segment comes as
one burst at the bound, followed by two short 32APSK frames. With the mutant
the segment buffers overflow on this legal input, and without it they do
not. The mixed run now ends with these three frames, and its closing status
read must return 0.

``cr_read_path.v:168`` keeps forward slot 1's ``active`` set after the last
injection of a pass. It is equivalent. ``active`` is read only in
``take_read`` and ``fire``, and it differs from the RTL only between the last
injection of a pass and the next start or reset. In that interval
``inject_left`` is 0, because the last injection is the one that sees
``inject_left == 1``, so ``fire`` is 0 either way. ``fetch_left`` is 0 as
well. It starts at ``words6 + 1``, which ``cr_length_split`` derives from the
same length as ``inject_left``, so it equals the number of words the pass
injects. Every injection of a word needs ``full`` of its half, which only a
returned fetch sets and the last symbol of the word clears, and ``busy``
blocks a second fetch into a half until that word is used. So each injected
word has its own fetch, and the last injection comes after the last fetch.
``take_read`` is therefore 0 either way. The segment length is 1 to 1,440,
and a slot starts only when its engine is idle, so no pass ends in any other
way than through its last injection or a reset, which clears ``active``. The
check's own proof gives up after a minute, as the bars allow.

Each new test was seen to fail on a scratch copy of the RTL with the mutant's
change made by hand (the divider copy was used by the segment control only),
built and run outside the repository with the committed vectors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - What the bench printed
   * - ``cr_seq_divider.v:42``
     - ``flush``
     - ``cycle 14691: symbol tdata f3d26 tuser 084, expected line 2949: S
       f3926 084 0 2`` and ``BENCH FAIL``
   * - ``cr_backward.v:145``
     - ``reset``
     - ``cycle 67041: symbol tdata 1235c tuser 0c4, expected line 31018: S
       11f5c 0c4 9 28`` and ``BENCH FAIL``
   * - ``cr_backward.v:179``
     - ``mixed``
     - ``cycle 77327: reply tdata 00001 tuser 010, expected line 38617: R
       00000 010 fffff`` (the OVERFLOW flag) and ``BENCH FAIL``

Every other run passed on each copy. On the unchanged RTL
``signoff run --only design,bench`` passes all twelve runs
(``PASS bench 15 of 15 items passed``) with ``bench_throughput_msps`` at 550.
The mixed run grows from 56,668 to 85,828 cycles, and the flush and reset
runs keep about their length.

Remaining survivors
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``cr_read_path.v:168`` forward slot 1 ``active`` not cleared
     - Equivalent, as shown above.
   * - ``cr_track_ring.v:61`` ring 0 ``base2`` without reset
     - The register is written when a track is placed, before any read.
   * - ``carrier_recovery.v:556`` streamer hit of buffer 1 stuck at 1
     - It adds a read of buffer 1 in the streamer's phase, whose data nobody
       takes. Equivalent in effect.
   * - ``cr_read_path.v:149`` forward slot 0 fetch count bit 8 stuck at 1
     - Segments hold at most 240 words, so the mutant only adds fetches past
       the segment that no output uses.

The mutant check was run again on the working tree on top of commit 1a79d14,
with these tests and no change to the RTL::

    PASS  mutants      2 of 2 items passed, 493 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
     - Survivors
   * - ce88ac6
     - 27 of 30
     - 16 of 20
     - 7
   * - working tree on top of 1a79d14
     - 28 of 30
     - 18 of 20
     - 4

The divider mutant is caught by the flush run, the ``write_pending`` reset by
the reset run and the ``inject_word`` bit by the mixed run. The gate-level
runs (``gatesim``) and coverage have not been run with the changed vectors.

The four survivors, proved or argued
------------------------------------

The run on the working tree with the extended review vectors drew the
same 30 mutants and left the same four survivors (numbers 8, 29, 93 and
106 in mutants.csv)::

    PASS  mutants      2 of 2 items passed, 542 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

None of the four changes what leaves the block for an input within the
contract, so no bench run can catch them. Mutants 8, 29 and 106 were
checked in SymbiYosys on the module that holds them, under the conditions
that the rest of the block guarantees at that module's inputs, and mutant
93 was argued by hand. Where a difference reaches a macro, the step to the
ports is argued by hand. The proof set-ups are in formal/mutants, and ``formal/mutants/run.sh`` runs each of them and checks that the proofs pass and the checks with an assumption dropped, a false assertion added or every request compared fail.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Check
   * - 8, ``cr_read_path.v:168``, forward slot 1 ``active`` not cleared
     - equivalent
     - invariants of ``cr_read_path`` proved by k-induction, then one
       step by hand
   * - 29, ``cr_track_ring.v:61``, ring 0 ``base2`` without reset
     - equivalent
     - miter of ``cr_track_ring`` against the mutant, ABC ``pdr``
   * - 93, ``carrier_recovery.v:556``, streamer hit of buffer 1 stuck at 1
     - equivalent
     - by hand
   * - 106, ``cr_read_path.v:149``, forward slot 0 fetch count bit 8 set
     - equivalent
     - the invariants of mutant 8, then by hand

Read path invariants
~~~~~~~~~~~~~~~~~~~~

A copy of ``cr_read_path`` with assertions added and no logic changed was
proved by k-induction (depth 8, yices) for both slots of the forward
instance, with the vectoring CORDIC and the symbol metrics replaced by
pass-through stubs. Two conditions are assumed at a slot's start. The job
has 1 to 1,440 symbols and ``last_word`` is the index of its last word of
six, as ``cr_length_split`` gives it three cycles after the start pulse.
The slot is inactive and no read of it is in flight, because
``cr_forward`` starts a pass only after the last write-back of the pass
before (31 cycles or more after its last injection in every bench run).
The proved invariants are these:

* an inactive slot has ``fetch_left``, ``inject_left`` and ``busy`` at 0,
* an active slot has ``inject_left`` above 0, and ``fetch_left`` plus the
  number of busy halves equals the words left to inject,
  ``(inject_left + lane + 5) / 6``,
* every busy half is either full or has exactly one read in flight, and
  a half that is not busy has neither,
* with one half busy it is the half being injected and the next fetch
  goes to the other, and with none or both busy the two selects agree.

The check fails in three steps without the start condition, on a restart
with two reads in flight, and a deliberately false assertion is reached
in 20 steps, so the assumptions leave the passes reachable.

Mutant 8
~~~~~~~~

The mutant keeps ``active`` of forward slot 1 set from the last injection
of a pass to the next start or reset, where the RTL clears it.
``active`` is read only in ``take_read``, which also needs ``fetch_left``
above 0, and in ``fire``, which also needs ``inject_left`` above 0. In that
interval the RTL's slot is inactive, so both counts are 0 by the first
invariant, and neither term can change. Every other register therefore
follows the RTL, cycle by cycle (argued by hand from the proved
invariant).

Mutant 29
~~~~~~~~~

The mutant leaves ``base2`` of ring 0 out of the reset, so after a reset
in mid-traffic it keeps the base of a track from before the reset, and it
also loads a new base during reset. A miter of ``cr_track_ring`` against
the mutant compares ``write_addr``, ``write_ok`` and ``write_free`` in
every cycle, and ``read_addr`` and ``read_down`` in every cycle with a
read start, which is the only cycle in which ``cr_forward`` takes them for
a track. Both copies start from zeros, are reset in the first cycle, and
the reset is free afterwards. The miter assumes one read start a cycle,
each after the start of the track that it reads, at most three tracks
started and not yet read, and tracks of 1 to 144 words. Forward jobs with
a track start in segment order after their backward pass, which gives
these conditions. Without the read-after-write condition the check fails
in four steps, on a read of record 2 after a reset.

Mutant 106
~~~~~~~~~~

The mutant adds 256 to the fetch count of forward slot 0. It behaves as
the RTL until the RTL's count reaches 0, and it can then fetch again only
while one half of its word buffer is free. By the invariants the slot is
then injecting its last word from the other half, so the mutant fetches
exactly one word more, at address ``W`` (at most 240) of its own segment
buffer, into the free half. The injections and their data are those of
the RTL, and the pass ends as in the RTL. The extra word is never
injected, and the next start clears ``busy`` and ``full`` after its read
has returned. The word register keeps the extra data, which reaches the
vectoring CORDIC only in cycles without a valid symbol. Every later
stage of the forward recursion passes data beside its valid bit, and
only ``theta`` and the write-back gather take data, both on a valid
symbol. The remaining difference is the extra read itself, argued below
with mutant 93. A miter of the read path that compares every request
fails in four steps on a one-word segment, which is this extra read.
(By hand from the proved invariants.)

Mutant 93
~~~~~~~~~

The mutant makes buffer S1 take a read at the streamer's address in every
phase-3 cycle, whether or not the streamer addresses S1. The added
request has ``next_we`` at 0, so the macro is not written and the write
data registers keep their clocks closed. It only reloads the wrapper's
``read_data`` of S1. A requester takes a wrapper's read data through
``pick_a`` or ``pick_b`` four cycles after its own request, and the pick
bits do not depend on ``next_valid``. Any cycle in which S1's data is
picked thus follows a real read of S1 by four cycles, and that read has
just reloaded ``read_data`` with the macro's word, which both designs
hold alike because their writes are the same. The extra read of mutant
106 is covered the same way. Its data is picked for forward slot 0 in
its own return cycle, and the two forward slots never work on one buffer,
so it cannot displace a write-back of slot 1. (By hand.)

In a four-state simulation with the kit's macro model, a read at an
unknown address corrupts the whole macro, which a real macro does not
do. The streamer's read address has no reset, so mutant 93 would show in
such a run before the streamer's first read.

FREQ register in the main RTL
-----------------------------

Revision 2.0 carries the frequency register in ``rtl/``, with the vectors
that read it in ``tests/cases/``. ``signoff run --only
lock,design,bench,coverage,mutants`` with 4 threads ran on the working tree
on top of commit 57442f7, before it was committed::

    PASS  mutants      2 of 2 items passed, 263 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
     - Survivors
   * - working tree on top of 1a79d14
     - 28 of 30
     - 18 of 20
     - 8, 29, 93, 106
   * - working tree on top of 57442f7
     - 28 of 30
     - 18 of 20
     - 8, 29, 93, 106

The draw is the one of release 1.1's sign-off on its patched copy, mutant
for mutant, and every mutant has the same verdict and is caught by the
same run. Mutant 93 is now reported at ``carrier_recovery.v:559``, because
the register's wire and port connections add three lines ahead of it. No
mutant was drawn in the new read logic of ``cr_table``. The modules of the
formal set-ups are unchanged, and ``formal/mutants/run.sh`` was not run
again.
