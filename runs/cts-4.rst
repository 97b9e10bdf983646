cts-4: scan chains reordered by clock net after the tree
========================================================

Route-1 and route-2 both stalled on hold at scan links. A link joins the QN of
one flip-flop to the SI of the next with no logic between, and the chains
were stitched by location before the tree existed, so many links join
registers on different clock nets and carry their whole skew. In a scratch
session on the cloned-gate tree (variant M of cts-explore-2, before repair,
FF, placement estimate), reordering each chain so that the registers of one
clock net follow each other gave::

    before: 3323 SI endpoints below zero hold slack, total -38812 ps
    links 16821, between clock nets 1842
    after: 432 SI endpoints below zero hold slack, total -4124 ps

``flow/clock_post.tcl`` now does this after the tree and before repair. It
traces each chain from ``scan_in`` to ``scan_out``, groups its flip-flops by
clock net in the order in which the nets first appear, stitches them again
and writes the new chain map. The clock stage of the flow was then run on
the placement of route-1 (work folder build/flow4, 8 threads)::

    scan chain 0: 2102 flip-flops on 261 clock nets
    ...
    scan chain 7: 2103 flip-flops on 190 clock nets
    [INFO RSZ-0094] Found 240 endpoints with setup violations.
        final |       0 |      43 |       45 |      0 |     1 |    +0.0% |    0.417 | ...
    [INFO RSZ-0046] Found 4288 endpoints with hold violations.
        final |       0 |    7866 |            0 |    +2.4% |  15.001 |   0.000 | ...
    [INFO RSZ-0032] Inserted 7866 hold buffers.

.. list-table:: Repair after the tree, SS and FF together, 15 ps hold margin
   :header-rows: 1

   * - Tree
     - Hold endpoints
     - Hold buffers
     - Worst hold after repair (ps)
     - Worst setup after repair (ps)
     - Repair time (s)
   * - route-2 (chains by location)
     - 11,921
     - 13,179
     - -30.5
     - +0.07
     - 339
   * - cts-4 (chains by clock net)
     - 4,288
     - 7,866
     - +15.0 (the margin)
     - +0.42
     - 149

Setup and hold both meet after the tree, at placement parasitics. The
floorplan check traced all eight chains on the result (2,102 and 2,103
flip-flops, each from ``scan_in`` to ``scan_out``), and the scan shift
simulation passed on its netlist and new chain map::

    chain 7: 2103 flip-flops, 0 state errors, 0 of 2104 scan_out bits wrong
    pass scan: every chain shifts in order The tree itself is that
of route-3, with the same arrival figures. This database has not been routed.

Global route with the new layer settings
----------------------------------------

The cts-4 database was then taken through global routing with
``flow/global_route_pre.tcl`` (commit 8fb01f9): clock nets on M5 to M7, 0.5
of M2 and 0.4 of M3 kept free, 0.2 above. No overflow. Demand by layer
against route-3, whose global routing had the platform's flat 0.25 (the two
trees differ in their hold buffers, so this is no clean comparison):

.. list-table::
   :header-rows: 1

   * - Layer
     - route-3 demand
     - cts-4 demand
     - cts-4 use of its resources
   * - M2
     - 328,765
     - 278,340
     - 52.65 %
   * - M3
     - 256,073
     - 296,945
     - 34.69 %
   * - M4
     - 317,791
     - 403,820
     - 46.34 %
   * - M5
     - 57,347
     - 111,127
     - 11.63 %
   * - M6
     - 234,790
     - 218,145
     - 24.45 %
   * - M7
     - 5,293
     - 8,674
     - 0.94 %
   * - total
     - 1,199,897 (844,326 um)
     - 1,317,051 (941,199 um)
     - 26.22 %

M2 carries 15 % less and M4 and M5 take the difference, at 11 % more wire.
M7 stays almost empty in both, which the adjustments do not change; why the
router leaves it unused (the M8 and M9 strap vias that cross it, or its
layer assignment) has not been found. Whether the shift helps detailed
routing has not been measured: the session ended before a detailed route of
this database.
