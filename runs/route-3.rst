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

Detailed routing repeats pin access (12 minutes) and then ran its first pass
at about 1.5 % of the design a minute, with 12,024 violations at 60 % of the
first pass after 33 minutes and 27 GB of memory. It had not finished at the
commit that records this.
