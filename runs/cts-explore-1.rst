cts-explore-1: the flow's stock clock tree on place-1
=====================================================

An exploratory run, outside the project's flow: OpenROAD-flow-scripts' own
clock tree step and global routing, with no project settings for either, on
the place-1 database (commit b3b4d97), 4 threads. It was run to learn where the
clock and routing work of the next stage must start. It is not a deliverable
and its database is not kept.

Clock tree
----------

The tree builder split the clock into a macro tree and a register tree::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 94 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 8130 sinks.

The 94 macro-tree sinks are the eight SRAMs and the 86 clock gates, so every
gated register sits one gate below a branch that was balanced against the
SRAMs, not against the free registers. The result at SS, after the flow's
repair::

    569.64 source latency u_seg3.read_done$_SDFF_PN0_/CLK ^
   -197.74 target latency u_seg3.u_rdata_gate.u_icg/CLK ^
    398.90 setup skew
    wns max -177.77
    tns max -5108.92
    [INFO RSZ-0046] Found 2446 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8181 hold buffers.

Insertion delay reaches 570 ps (limit 350) and skew 399 ps (limit 80). The
stock SDC was not read again after the tree, so the port budgets did not follow
the mean clock arrival either.

Global routing
--------------

``scan_en`` reaches 16,908 pins as one unbuffered net (GRT-0281). Global
routing ran for 25 minutes, entered its overflow-removal iterations
(GRT-0101) and was stopped in the fifth of them, since it was not converging;
no congestion figure was taken.

What follows for the clock and routing stage
--------------------------------------------

- Build the tree from the designed trunk with the clock gates on the register
  tree (or the SRAM clock pins hung on the register tree after the tree is
  built), clock wires on M5 to M7 with their own resistance, and source the SDC
  again after the tree.
- Buffer ``scan_en`` as a tree before placement.
- Judge congestion at global route with a density below the 0.60 used here,
  and look at the central region first, where the placement picture shows the
  densest logic.
