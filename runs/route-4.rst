route-4: the committed flow from a clean build, detailed routing stopped
=========================================================================

The flow of commit 1a79d14 was run from an empty build folder (synthesis to
the clock tree at 8 threads). The clock stage's repair ended as in cts-4
(setup +0.417 ps, 7,866 hold buffers, hold +15.001 ps), so the stages up to
the tree repeat at a fixed thread count::

    final |       0 |      43 |       45 |      0 |     1 |    +0.0% |    0.417 | ...
    final |       0 |    7866 |            0 |    +2.4% |  15.001 |   0.000 | ...

Global routing took 6 minutes with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              528691        278340           52.65%             0 /  0 /  0
    M3              855943        296945           34.69%             0 /  0 /  0
    M4              871432        403820           46.34%             0 /  0 /  0
    M5              955755        111127           11.63%             0 /  0 /  0
    M6              892364        218145           24.45%             0 /  0 /  0
    M7              919173          8674            0.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 941199 um

The table answers the question of M7 left open by cts-4. The horizontal
layers (M2, M4, M6) carry 900,305 units of demand and the vertical ones (M3,
M5, M7) 416,746. The outline is 414.72 um wide and 105.57 um tall, so most
nets run east and west, and M3 and M5 take the vertical demand with room to
spare. M7 is vertical, so the router has little reason to climb to it. It is
a consequence of the outline, not a blockage.

Detailed routing (8 threads, the flow's 64 iterations) spent 11 minutes on
pin access and 90 minutes on its first pass, which ended with 17,515
violations against route-3's 30,294. The peak memory was 32.9 GB. The second
pass had reached 10 % after 11 minutes with 30,446 violations, and was
stopped 28 minutes in, since at that rate it alone would have taken about two
hours::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 17515 violations.
    [INFO DRT-0267] cpu time = 11:39:38, elapsed time = 01:30:08, memory = 31489.38 (MB), peak = 32943.69 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 30446 violations.

The layer settings of cts-4 cut the first pass's violations by 42 %, but the
router still has far too much to repair. Route-5 takes the same global route
through one pass of detailed routing to reach a GDS for the first full
sign-off run.
