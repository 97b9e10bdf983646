route-3: the cloned-gate tree routed without global-route repair
===============================================================

Route-3 takes the clock tree of route-2 (its 4_cts database, commit f16f105)
and runs the flow of commit 0268051 from global routing on, which skips hold
repair on global-route parasitics, with 8 threads.

Clock tree
----------

Flip-flop clock arrival after the tree and its repair, placement-estimated
parasitics, propagated clocks, no derate, each corner in a session of its
own:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest, the insertion delay (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - SS
     - 313.8
     - 373.3
     - 59.5
     - 296 to 312
   * - TT
     - 245.8
     - 290.2
     - 44.4
     - 234 to 246
   * - FF
     - 206.7
     - 242.3
     - 35.6
     - 197 to 208

Skew is within 80 ps at every corner. Insertion delay is 23 ps over the
350 ps limit at SS. The SRAMs are clocked ahead of their registers on
purpose. These are estimates; the routed, extracted figures come from
``scripts/clock_report.tcl`` once the layout is final.

Global route
------------

::

    Took 733 seconds: pin_access
    Total          5300557       1200059           22.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 844326 um
    [INFO ANT-0002] Found 0 net violations.
    Design area 25294 um^2 59% utilization.

Detailed route
--------------

Detailed routing repeated pin access (12 minutes) and then took 79 minutes
for its first pass, at 27 to 31 GB of memory::

    Completing 60% with 12024 violations.
    Completing 90% with 15739 violations.
    [INFO DRT-0199]   Number of violations = 30294.
    [INFO DRT-0267] cpu time = 10:15:31, elapsed time = 01:18:57, memory = 30393.68 (MB), peak = 31611.80 (MB)

The run was stopped at the start of the second pass, because it could not
finish before this commit and cts-4 had since given a tree that meets hold.
The violations lie on the lower layers, while M5 and M7 carry 5 % of the
wire::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   2914    122    581     20    532     12     63      0    130     47     92
    eolKeepOut           0      0   7455      0    782      0    757      0     63      0     28      0     58
    Recheck             31      0   6197      0   3795      0    761      0    155      0     53      0     20
    Total wire length on LAYER M2 = 163524 um.
    Total wire length on LAYER M5 = 29589 um.
    Total wire length on LAYER M7 = 2789 um.

About 22,000 of the 30,294 violations are on M2 and M3. The global router had
the platform's flat adjustment of 0.25 on every layer and filled M2 and M3
first. The clock layers of ``flow/route.mk`` did not reach global routing
either: the platform sets the routing layers once, in the floorplan stage,
with its own clock layers (M4 up). ``flow/global_route_pre.tcl`` now sets the
clock layers to M5 to M7 ahead of global routing and keeps more of M2 (0.5)
and M3 (0.4) free, against 0.2 above, so that wire moves up.
