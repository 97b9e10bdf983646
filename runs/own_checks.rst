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

Not yet demonstrated: the constellation check (``python3 -m model.check_model``)
is coarse. A sign error of the frequency inside the loop still passes it,
because the phase loop absorbs the error; it catches only clearly broken
results.
