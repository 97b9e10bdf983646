Integration notes
=================

The ``carrier_recovery`` macro is the carrier recovery stage of one lane. The
chip places eight copies side by side in one row, abutted, between the
front-end band to the north and the demapper band to the south, and arrays
the macro unchanged. Its outline is a 4:1 rectangle with the long edges north
and south. The frozen outline is reported in runs/ and the README.


Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Final layout of the macro
   * - LEF
     - Abstract with outline, pins, obstructions and the M9 supply straps
   * - Liberty
     - Timing models at SS, TT and FF. Their boundary arcs are checked
       against the routed and extracted block, with 5 ps allowed
   * - Netlist
     - Final netlist with scan chains and clock tree
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Pin-order file
     - Order and edge of every pin

Every view is produced by the flow (``make``) from a clean checkout. The
README lists the views with their status, and states whether the macro is
signed off. Figures that rest on the typical-only timing view of the SRAM
macros are estimates.


Abutment
--------

The copies abut edge to edge in one row. The M8 and M9 power straps have a
pitch that divides the macro width, so the strap pattern runs on evenly from
one copy into the next and the chip grid meets the same supply pins over
every copy. Input pins
are on the north edge and output pins on the south edge. Each output I/Q bit
lies at the x position of the input bit with the same number, so the buses
from the front end through each copy to the demapper run straight. The
clock, reset and scan pins are on the north edge, with the clock pin at the
centre. Signals use M1 to M7 inside the macro.


Clock
-----

``clk_core`` is the chip's 4.4 GHz converter clock divided by four, and the
chip delivers the divided clock (1.1 GHz, 909 ps) to the pin of every copy.
It is the only functional clock. Scan shift uses the same pin at 100 MHz.

The macro's tree holds insertion delay at most 350 ps and skew at most 80 ps
at SS, TT and FF, so the chip can balance the eight copies. The measured
figures for each corner are reported in runs/ and the README. The macro's
port budgets count from the mean clock arrival at its port registers, to
which the chip balances the copies, so the insertion delay is not charged to
the ports a second time.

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

Ports are timed with a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load. The
first input register and the last output register sit at their pins, and no
logic follows the output registers.


Input contract
--------------

Both streams are valid-only. The input has no ``tready`` and is never held
off, so the front end must keep to the contract given in *Carrier recovery
interface*, section Input contract:

* in any window of ``n`` cycles at most ``n/2 + B`` data symbols, with
  B = 448 data symbols,
* at least 64 input beats between the ends of two successive references,
* header runs of 90 symbols and pilot runs of 36.

Input beyond the burst bound can overflow the segment buffers. The macro then
drops the rest of the frame, sets OVERFLOW and recovers at a later frame
start. The output carries at most one beat per cycle, and the demapper must
take every beat. The last segment of a stream is sent when the next header
arrives or when a flush is written.


Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``, and the chip must
deliver it synchronized to the divided clock. An input beat is accepted only
if ``rst_n`` is sampled high at the same edge, so the front end should start
the traffic of a copy at or after the edge at which its reset is released.
Within two edges of reset the output stops, and a frame that was partly sent
is not completed. Each copy can be reset alone without affecting the others.
The full rules are in *Carrier recovery interface*, section Reset.


Scan
----

The macro is full scan with eight chains per copy, from ``scan_in[7:0]`` to
``scan_out[7:0]``, all on the north edge. Chains shift at 100 MHz on
``clk_core`` with ``scan_en`` high, and ``scan_en`` must be low in functional
mode. The clock gates take ``scan_en`` as their test enable, so every
flip-flop shifts. The chains balance to within one flip-flop, and their
lengths are reported in runs/ and the README.


Power and IR drop
-----------------

The supply pins are the M9 straps. The macro's own limit on static IR drop is
2 % on each rail, measured from its M9 pins at the power of the workload run
with 2 mW for each SRAM macro. The drop of the chip's grid down to those pins
adds to it, so the chip's limit must be shared out between the chip grid and
the macro's 2 %. The macro's power and measured drop are reported in runs/
and the README.


Delivery status
---------------

The views above are produced by the flow and listed in the README with their
status. A view that the flow does not yet produce, or that rests on a run that
has not passed sign-off, is shown there as such, together with the open
items of sign-off.
