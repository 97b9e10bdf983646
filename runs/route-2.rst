route-2: cloned clock gates, stopped in global-route repair
==========================================================

The flow of commit f16f105 from the placement of route-1, 8 threads: every
clock gate cloned for groups of at most 24 registers (542 gates), the SRAM
clock pins on buffers fed from their wrapper's write-data gate copies, the
SDC read again after the tree, and repair at SS and FF together.

After the tree::

    clock gates after cloning: 542, SRAM clock pins detached: 8
    [INFO RSZ-0094] Found 236 endpoints with setup violations.
        final |       0 |      40 |       33 |      0 |     1 |    +0.0% |    0.069 | ...
    [INFO RSZ-0046] Found 11921 endpoints with hold violations.
        final |       0 |   13179 |            0 |    +3.9% | -30.483 | -9710.603 | g_trk[1].req_wdata[68]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 13179 hold buffers.

Setup met after the tree. Hold left 30 ps on scan links, as in route-1. An
earlier start of this run, with each SRAM's buffer fed like the nearest
register leaf, ended the same repair at -52 ps on the SRAM write-data inputs
and was stopped; the feed from the write-data gate cured that.

Global routing converged with no overflow (22.64 % of the resources, 844,326
um of wire) after 12 minutes of pin access. Hold repair on global-route
parasitics then went from -41.6 ps and -15,381 ps TNS to -22.3 ps and -3,324
ps in 850 iterations (25 minutes), the worst endpoint unchanged for the last
400. The run was stopped there, because route-3 had started detailed routing
from the same tree with that repair skipped.
