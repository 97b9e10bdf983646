route-14: gate-copy span rule and the ECO margins
=================================================

Route-14 takes route-13's placement (build13, commit 4ad66d4) through the
clock stage of commit 1738a0a, which halves any register group of a clock
gate copy that spans more than 40 um, and through routing and the ECO stage
with the margins that route-13 called for: slew repaired at 30 % and hold
below 15 ps (commits e984be2 and 7e198e9). It ran in ``build15`` at the
default thread counts, beside route-13's sign-off for part of the time.

Clock stage and routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - Clock gate copies
     - 645
     - 664
   * - Hold buffers after the tree (SRAM inputs, scan links, register data)
     - 1,800 (727, 682, 260)
     - 1,768 (713, 667, 253)
   * - Global route: overflow, setup at SS, TNS
     - 0, -7.0 ps, -40 ps
     - 0, -6.3 ps, -42 ps
   * - Detailed route: violations after passes 0 to 6
     - 17,251, 1,873, 774, 17, 2, 2, 0
     - 17,156, 1,734, 838, 23, 8, 8, 0
   * - Detailed route time
     - 36 min
     - 44 min (shared machine)
   * - Before the ECO: setup SS, hold FF, pins over the slew limit
     - +13.55 ps, +10.01 ps, 81
     - +17.52 ps, +10.08 ps, 90

ECO stage
---------

With the new margins the stage resized 63 cells and added 118 buffers on
108 nets for slew, and 554 hold buffers on 522 endpoints below 15 ps at
FF, so 735 cells changed and 1,512 nets were rerouted. The router's first
pass left 2,957 violations and its second 175, and then it stopped::

    [ERROR DRT-1231] Pin u_streamer.g_word\[2\].value\[55\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 155 DRT-1231

The pin belongs to an unchanged register beside new hold buffers. The
stage now catches the error, removes the wires of every net on the cells
that its log names, and routes again, up to three times (commit cdae0cc).

The retry ran in the same session. The router's first pass left 3,028
violations and its second 76, and 62 more passes did not move them (22
cut spacing, 24 shorts, 6 metal spacing, 3 end-of-line, 21 rechecks, at
several places on M2 beside new buffers). The router then ended without an
error, and the stage went on to write the database, so the stage now also
fails when the router's report lists a violation (commit 88e5088; the check
counts 76 on route-14's report and 0 on route-13's). The run was stopped
there, and no sign-off ran on route-14.

The margins are back at route-13's values, which routed clean (commit
1c4a1e1). The 38 SE pins of route-13 stay open. Two repairs on the routed
database have now missed them: at a margin of 10 % the resizer's estimate
left them over the limit, and at 30 % with hold repair to 15 ps the
changes were too many to reroute. The SE nets are long scan_en nets that
are buffered on placement estimates before routing, so the next attempt
belongs there, before the routed database exists.

.. list-table::
   :header-rows: 1

   * - ECO
     - Cells changed
     - Reroute
     - Result
   * - route-13: slew at 10 %, hold below 5 ps
     - 23
     - 48 nets, 0 violations
     - 38 SE pins at 322 to 337 ps, FF hold +3.4 ps
   * - route-14: slew at 30 %, hold below 15 ps
     - 735
     - 1,512 nets, DRT-1231, then 76 violations after the retry
     - not signed off
