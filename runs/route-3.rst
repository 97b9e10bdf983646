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
The pass ran at a steady rate to 60 % and then slowed, spending 30 minutes
on its last 30 %. Which region that was has not been read from the router's
reports. Global routing had no overflow at 22.6 % use, so the time goes into
the pass's local repair. The next routing run starts from cts-4, whose 5,300
fewer hold buffers leave more room; a lower placement density is the next
lever if the pass stays this slow, and has not been tried.
