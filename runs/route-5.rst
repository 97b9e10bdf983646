route-5: detailed routing limited, and the netlist checks on its global route
=============================================================================

Route-5 takes the global route of route-4 (the same database, 0 overflow)
into detailed routing with ``DRT_ITERATIONS = 1`` and 12 threads (commit
8649ed4), to reach a GDS for the first full sign-off run. Pin access took 8
minutes and the first pass 59 minutes, with the same 17,515 violations as at
8 threads. The peak memory was 34.3 GB::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 17515 violations.
    [INFO DRT-0267] cpu time = 11:20:07, elapsed time = 00:59:23, memory = 32009.00 (MB), peak = 34256.60 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

The router counts its passes from 0, so ``-droute_end_iter 1`` runs a second
pass, which the limit was meant to skip. The second pass had reached 20 %
after 24 minutes, on course for about two hours, and was stopped::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 30446 violations.
        elapsed time = 00:23:49, memory = 34665.55 (MB).

The default is now ``DRT_ITERATIONS = 0``, one pass, and the same global
route was started again with it (route-6), to reach a GDS and the router's
report of the first pass's violations. Route-6 was stopped at 60 % of its first
pass after 32 minutes, slowed by the gate-level simulations beside it, so it
gave neither::

    Completing 60% with 11226 violations.
    elapsed time = 00:32:27, memory = 28233.65 (MB).

Cell density
------------

While route-6 ran, the cells of the global-routed database were summed in
squares of 20 um by ``scripts/cell_density.tcl`` (taps and macros left out, each cell counted in the square
of its lower left corner). The fullest squares lie in the central region
between x = 100 and 320 um and y = 20 and 100 um, where the framer,
estimator, table, recursions and streamer sit::

    bin 5,3 fill 0.77
    bin 5,2 fill 0.76
    bin 7,2 fill 0.74
    bin 6,2 fill 0.71
    bin 11,2 fill 0.69

The whole core is at 58.4 %, so the central region is packed some 30 %
denser than the average. Whether the router's violations gather there is
not known yet.

Checks on the netlist
---------------------

Detailed routing does not change the netlist, so the checks of the sign-off
command that judge only the netlist were run on the global-routed database,
given as ``files.odb`` from a scratch work folder
(``signoff run ... -D work=build/probe --only size,equiv,rtl,structure,crossings,...``)::

    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 108 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  crossings    2 of 2 items passed, 143 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  rtl          6 of 6 items passed, 972 s

The rtl check proved 32 of 32 outputs, the next states of 16,880 of 16,880
registers, and the clocks and resets of 16,841 registers equal to the RTL,
with ``scan_en`` at 0.

The timing checks in that run (clocks, electrical, sdc, constrained,
exceptions) stopped with ``extraction found no routed net``, as they must on a
database without wires. These are not sign-off results of a final layout,
since the fill cells and any ECO are missing.

Gate-level simulation
---------------------

``signoff run --only gatesim`` on the tree of 81f40ee, with the synthesized
netlist and the global-routed netlist of route-4 as the final one, passed
every bench run on both from three random starts and from all ones, with the
workload at 550.0 Msymbol/s (435,748 cycles) on each::

    PASS  gatesim      24 of 24 items passed, 1417 s

An earlier run on the synthesized netlist alone, with the vectors before
6786d3a, also passed (285 s).
