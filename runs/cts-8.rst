cts-8: the SRAM clock pins against the skew limit over every sink
=================================================================

Over every sink of ``clk_core`` the released tree's skew is 122.8, 96.9 and
83.9 ps at SS, TT and FF (route-20's final layout), because the SRAM clock
pins are fed about 100 ps ahead of the registers. This run judged three ways
of clocking the macros later on one placement, at the clock-tree stage,
before a new build.

Every tree was built by the clock stage of the flow on route-22's
``3_place.odb`` (ba8679fc, route-20's file) in a build folder of its own.
The figures are those of the own clock report with ``CLOCK_SPEF=placement``
(the placement estimate, clock wires on M5, no ECO trim), one corner to a
session.

.. list-table:: Clock arrival on the placement estimate (ps) and hold buffers of the clock stage
   :header-rows: 1

   * - Tree
     - Mean and latest flip-flop, SS
     - SRAM clock pins, SS
     - Skew over every sink, SS / TT / FF
     - Hold buffers
   * - released (``SRAM_CLOCK_DELAY=0``)
     - 270.7, 285.5
     - 166.7 to 186.8
     - 118.9 / 94.3 / 82.0
     - 1,761
   * - cts-8a: each SRAM buffer on the tap nearest its pin (b12335f)
     - 263.9, 279.4
     - 219.3 to 226.7
     - 60.1 / 50.4 / 46.3
     - 2,090
   * - cts-8b: three BUFx2 ahead of each SRAM buffer
     - 270.7, 285.5
     - 212.6 to 228.2
     - 72.9 / 61.8 / 57.4
     - 2,151
   * - cts-8c: four BUFx2 ahead of each SRAM buffer
     - 270.7, 285.5
     - 228.2 to 244.4
     - 57.3 / 50.2 / 48.1
     - 2,867

On route-20 the estimate read 3.9 ps (SS) and 1.9 ps (FF) less skew over
every sink than the final layout, so a tree must read well below 80 ps
here.

The tap feed takes the feed buffers off the two roots, and the lighter roots
clock every register 6.8 ps earlier on the mean at SS (7.3 ps at FF). The
latest arrival at TT and FF would then sit about 10 ps ahead of release
1.0's with the ECO stage's BUFx24 trim, outside the 10 ps allowed. The delay
buffers leave the roots' load and every register's arrival exactly as they
were (the same figures to 0.1 ps), so the trim still holds the arrival
against release 1.0. With three buffers the skew would land near 77 ps at
SS on the final layout, so four were taken.

The cost is hold. The macro inputs need about 50 ps of hold, and the later
clock takes the advance that covered it: with four buffers the clock stage
started from -24 ps at the SRAM data inputs (TNS -17,300 ps) and added
1,106 more hold buffers than the released tree, about one for each of the
1,104 SRAM input pins.

Not judged here
---------------

Setup and hold after routing, slew, congestion near the macro pins, and the
clock arrival on the routed tree; those come from the build that follows
(``SRAM_CLOCK_DELAY=4``, run route-23).
