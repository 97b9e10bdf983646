place-1: the full design placed at 909 ps
==========================================

The first placement of the full design (commit b3b4d97, TABLE_ENTRIES = 16):
synthesis, the outline at 54 %, the macros and pins, the power grid, the scan
swap and timing-driven global and detailed placement, with 8 threads.

Outline and floorplan
---------------------

The outline is sized from the synthesized netlist with every flip-flop counted
at its SDFH twin's area: 11,805 um2 of cells and 11,236 um2 of macros at 54 %
give a die of 414.72 x 105.57 um (3.93:1; the width moves in 8.64 um steps,
the M8 and M9 strap pitch, so eight abutted copies stay on one grid). The
floorplan check (``make check-floorplan``) reports::

    pass outline                die 414.720 x 105.570 um
    pass utilization            54.01 % at the start
    info placed                 54.20 % after placement, taps and buffers included
    pass macro order            u_seg0 R0 u_seg1 MY u_seg2 R0 u_trk0 MY u_trk1 R0 u_seg3 MY u_seg4 R0 u_seg5 MY
    pass macros facing          gaps west to east 10.80 0.00 16.19 0.00 224.79 0.00 16.19 0.00 10.84 um
    pass I/Q opposition         20 of 20 bits
    pass scan flip-flops        16821 scan, 0 plain

It failed as it should on a copy of the database with ``u_seg2`` turned to face
east and ``m_axis_tdata[3]`` moved to the north edge (five failures: macro
order, facing, keep-outs, pin sides, I/Q opposition).

Timing at SS
------------

Slow corner, 5 % derates (10 % on the typical-only SRAM view), 27 ps
uncertainty, scan flip-flops in, ideal clocks and placement parasitics::

    tns max 0.00
    wns max 0.00
    worst slack min 11.35
       slack  depth  startpoint                                                   endpoint
         9.3     21  u_estimator.freq_diff[2]$_DFFE_PP_/QN                        u_estimator.scaled_high[23]$_DFFE_PP_/D
        18.5     22  u_engines.u_backward.u_loop.correction_carry_c[1]$_DFF_P_/QN u_engines.u_backward.u_loop.theta1[17]$_DFFE_PP_/D
        24.2     21  u_engines.u_forward.u_loop.correction_sum_c[1]$_DFF_P_/QN    u_engines.u_forward.u_loop.theta1[17]$_DFFE_PP_/D

The recursion loop (cycle 3 into ``theta``) and the estimator's frequency
scaling are the tightest paths, with 9 to 25 ps before the clock tree is built.

.. list-table:: Worst setup slack by path class
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - input pin to first register
     - +385
   * - last register to output pin
     - +341
   * - SRAM read to the wrapper register (R9)
     - +434
   * - into the SRAM
     - +549

The SRAM read arc is 239.8 ps here (the typical view's 218 ps with the 10 %
derate). Against the planned 316 ps at SS the wrapper read path keeps
434 - (316 - 239.8) = 358 ps (estimate: typical-only SRAM view). The worst
read path crosses a 138 ps buffer, because the read-data register of
``u_seg5`` is placed away from its macro; about 10 % of each wrapper's cells
sit in the central region rather than in their channel.

Other figures: 72,272 placed cells, 4.6 % SLVT. ``signoff run --early`` on this
database: lock, taps, sdc, constrained and exceptions pass in both modes
(SIGNOFF PARTIAL, the best an early run gives).

Not checked
-----------

No clock tree, routing, hold repair, IR drop or DRC yet. The scan chains are
not stitched (each SDFH's SI loops to its own QN). The flow's own checks read
the func SDC only; the shift SDC is checked by the early sign-off.
