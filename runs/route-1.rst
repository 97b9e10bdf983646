route-1: the builder's clock tree, stopped in global-route repair
===============================================================

The first pass past placement, with the scan chains stitched and the stages
of commit e5b3dca except for the clock hooks, which were those of variant D in
cts-explore-2 (the builder's own gate tree, each SRAM on a buffer fed from
its wrapper's write-data gate). Those hooks were not committed. 8 threads.

Its placement (place-2, commit 674e185) is the one that all three route runs
start from: the chains stitched after global placement and ``scan_en``
buffered as a tree. Placed timing at SS with ideal clocks gave WNS -38.2 ps
and TNS -40.7 ps, on one path from the forward loop's ``out_theta`` into the
combiner's ``diff_a``, which the repair after the tree met.

Clock tree and repair
---------------------

The tree builder put the 86 clock gates on a macro tree and balanced it
against the registers with 22 delay buffers. Repair after the tree, at SS
and FF together with a hold margin of 15 ps::

    [INFO RSZ-0094] Found 14 endpoints with setup violations.
    [INFO RSZ-0046] Found 13482 endpoints with hold violations.
        final |       0 |    2138 |            0 |    +4.5% | -44.388 | -14602.890 | u_engines.u_forward.slot[1].write_word[4]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Nearly all hold endpoints are scan inputs. A chain link has no logic between
the QN of one flip-flop and the SI of the next, and the chains are stitched by
location, so a link from a gated register to a free one carries the whole
skew between the two branches. At FF the worst one::

    245.38 ^ u_streamer.i2[5]$_DFF_P_/CLK            (behind the pipe clock gate)
    312.23 ^ u_streamer.m_axis_tdata[5]$_SDFF_PN0_/CLK (free register tree)
    -38.73   slack (VIOLATED)

Global route
------------

Pin access took 15 minutes. Global routing converged with no overflow::

    Total          5301168       1199897           22.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 843577 um

Hold repair on global-route parasitics then took TNS from -20,507 ps to
-3,300 ps in about 1,400 iterations and made no progress in the next 700,
with the worst slack held at -31.3 ps on ``u_streamer.m_axis_tdata[5]/SI``.
The run was stopped there after 45 minutes, since route-2 and route-3 had a
better tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Buffers added
   * - after the tree and repair
     - 0 (14 endpoints repaired)
     - -44.4
     - -14,603
     - 2,138 hold, 22 setup
   * - global route, when stopped
     - not read
     - -31.3
     - -3,300
     - about 2,400 hold
