cts-7: a root buffer for each half of the spine
===============================================

Route-19's layout (beb80f5, ECO rounds of bd2ad01) clocks the flip-flops
14.6, 13.8 and 13.5 ps later on average than release 1.0 at SS, TT and FF
(own clock report; limit 10 ps), with the latest arrival 5.6 to 8.1 ps
later. This run found where the top of the tree loses its time and judged
two changes there before a new build, with
``scripts/clock_trim_probe.tcl`` (commit of this record) on route-19's
databases and on a clock-tree stage of commit 7033b4a's tree script run on
route-19's placement.

Where the time goes
-------------------

Route-19's final layout, extracted, at SS (``report_checks`` and pin
arrivals with the flow's SPEF): the single root ``clkroot`` (BUFx24) under
the clock pin at the north edge drives one net to both spine buffers
``clktrunk_1_0`` and ``clktrunk_1_1`` and both SRAM feeds, down 50 um to the
spine and 103 um along it each way: 34.3 fF of wire, 43.7 fF in all. The
spine buffers' inputs arrive at 77.6 ps (29.0 ps at the root's output) with
a slew of 148 ps, and the spine buffer then takes 42.6 ps where a BUFx24
with a sharp input takes about 25. The rest of the tree (spine 32 ps, tap
about 50 ps, branch 33 ps, leaf 35 ps) is built the same way as in release
1.0. Release 1.0's tree has 584 leaf buffers and 161 branches (route-15);
route-19's, with more flip-flops and the input stage packed into its region,
has 512 and 148, and the level balancing then holds more of them at the
slower median.

Judged on the placement estimate
--------------------------------

The probe estimates every clock net as if on one layer (the trunk runs on
M6 and M7) and drives ``clk_core`` from a BUFx4 as the clock report does.
On route-19's tree the M6 estimate gives a mean of 258.7 ps and a latest
arrival of 272.5 ps at SS, against 260.4 and 279.6 ps extracted, and the
spine buffers' input at 69.5 ps with a 129 ps slew against 77.6 and 148
extracted: the routed trunk lies between the M6 and the M5 estimate.

.. list-table:: Register clock arrival at SS, placement estimate (ps)
   :header-rows: 1

   * - Tree
     - Layer
     - Latest
     - Mean
     - Earliest
   * - route-19's (one root)
     - M6
     - 272.5
     - 258.7
     - 231.7
   * - one more BUFx24 at the spine's centre
     - M6
     - 275.1
     - 261.4
     - 234.3
   * - one more BUFx12f or BUFx8 there
     - M6
     - 275.8, 291.4
     - 261.9, 277.5
     - 
   * - a root for each half, each with its half's SRAM feed
     - M6
     - 261.7
     - 248.2
     - 220.6
   * - a root for each half, both feeds on the first
     - M6
     - 276.0
     - 254.3
     - 216.2
   * - route-19's (one root)
     - M7
     - 263.0
     - 248.8
     - 221.8
   * - a root for each half
     - M7
     - 253.9
     - 239.5
     - 212.0
   * - route-19's (one root), TT
     - M6
     - 223.1
     - 209.5
     - 185.1
   * - a root for each half, TT
     - M6
     - 211.9
     - 198.7
     - 173.8

A buffer at the spine's centre cuts the vertical run off the spine net but
adds its own delay, and comes out 2.7 ps later. Two roots, each driving one
half of the spine and that half's SRAM feed, halve the load that the run
from the pin carries: the spine buffers' input slew falls from 129 to 88 ps,
and the flip-flops are 10.5 to 11.2 ps earlier on the M6 estimate. The
clock pin then drives two BUFx24 inputs instead of one (the root's input
arrives 4.4 ps later from the chip's BUFx4).

The clock-tree stage with that tree
-----------------------------------

``flow/clock_trunk.tcl`` of 7033b4a builds the two roots
(``clkroot_0``, ``clkroot_1``, each beside the clock pin). Its clock-tree
stage on route-19's placement (``make cts`` in route-19's tree with that
script, 8 threads, 4_cts.odb 0280b95a) gave the same tree below the spine
(32 taps, 148 branches, 512 leaf buffers, 638 gate copies), and the flow's
median register arrival in the balancing (M5 estimate) fell from 257.3 to
240.1 ps. The probe on that database: M6 mean 248.0, latest 263.1 ps
(-10.7, -9.4); M5 mean 270.5, latest 286.6 ps against 287.0 and 303.7 ps
for route-19's tree (-16.5, -17.1).

Expected on the routed layout, with the trunk between the two estimates: a
mean about 11 to 17 ps earlier at SS, so about 244 to 249 ps against
release 1.0's 245.8, and a latest arrival of about 263 to 269 ps against
274.0. The new build of 7033b4a (route-20, which also changes the spare
grid and so the placement) is the measurement; the estimate is not.
