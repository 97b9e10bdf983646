both-1: make signoff of both releases on a clean clone
======================================================

Both-1 is ``make signoff`` as one command on a fresh clone of commit
182305c, whose build folder held route-15's flow results (release 1.0's
database, the build of route-15 itself) and nothing of ECO 1. Release 1.0's
layout was therefore not rebuilt; route-16 showed that step from an empty
folder. Everything else ran: release 1.0's views again (their scripts had
changed: early views), its sign-off, own checks and views check, then
``make eco1-signoff``, which synthesized the patched RTL, built the patched
copy and its vectors, ran the ECO script on release 1.0's final database
from nothing, the final report, GDS and views, the ECO's sign-off, own
checks and views check. A whole sign-off run of the ECO configuration (8
jobs) shared the machine for the first 25 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/carrier_recovery.toml``
     - SIGNOFF PASS, 29 checks (record and rebuilt among them)
   * - own checks, release 1.0
     - pass but the layout check (seven s_axis_tuser pins)
   * - views check, release 1.0
     - pass, model agreement within 5 ps with the early arcs
   * - ECO script
     - 42 cells added, 57 fillers removed, 33 added, 79 nets; detailed
       routing 422, 19, 9, 0; ``6_final.def`` equal to eco-1's (74e32252...),
       ``5_route.odb`` not byte-equal (7c7b4954... against 12f52b29...)
   * - ``signoff run signoff/carrier_recovery_eco1.toml``
     - SIGNOFF PASS, 31 checks (record, rebuilt, frozen and the goals among
       them)
   * - own checks, release 1.1
     - pass but the layout check
   * - views check, release 1.1
     - pass
   * - wall time
     - 4,717 s (1 h 19 min); exit status 2, from the two layout checks

The ECO rebuilt eco-1's layout exactly (the DEF is the same file), while its
database again differs in internal order, as run record *rebuild-1*
explains. With route-16's 5,593 s to build release 1.0 from an empty folder,
a whole ``make signoff`` of both releases comes to about 2 h 52 min on this
machine, within the 5 hours; that sum was not run as one command. lock was
not applicable in this clone, which has no locked limits beside it.
