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

The remaining survivors and the reason each still stands:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``cr_read_path.v:168`` forward slot 1 ``active`` not cleared
     - The slot's fetches stop on their own count, so the flag only gates
       reads that no output uses. No test found yet.
   * - ``cr_seq_divider.v:42`` in the segment control's divider
     - Not analysed to the end; the segment also waits for the estimator,
       which finishes about 45 cycles after the divider. Open.
   * - ``cr_track_ring.v:61`` ring 0 ``base2`` without reset
     - The register is written when a track is placed, before any read.
   * - ``carrier_recovery.v:556`` streamer hit of buffer 1 stuck at 1
     - It adds a read of buffer 1 in the streamer's phase, whose data nobody
       takes. Equivalent in effect.
   * - ``cr_backward.v:145`` slot 1 ``write_pending`` without reset
     - Needs a reset while backward slot 1 holds a pending track write. A
       third reset, 5,000 symbols into a normal 8PSK frame (commit ce88ac6),
       did not land there either. Open.
   * - ``cr_backward.v:179`` slot 1 ``inject_word`` bit 2 stuck at 1
     - The count only feeds the ring interlock, so the mutant makes the slot
       stall earlier and changes no output. A test would have to measure the
       stall itself. Open.
   * - ``cr_read_path.v:149`` forward slot 0 fetch count bit 8 stuck at 1
     - Segments hold at most 240 words, so the mutant only adds fetches past
       the segment that no output uses.

The run at commit ce88ac6 gave the same 27 of 30 and 16 of 20 with the same
seven survivors. These are listed as weaknesses of the bench. The check itself passes
(``PASS mutants 2 of 2 items passed``).
