cts-explore-2: clock gates, SRAM clocks and the register tree
=============================================================

Scratch sessions on the scan-stitched placement of run route-1, each building
a tree with TritonCTS and the project's hooks. The figures are clock arrivals
at the 16,821 flip-flop clock pins at SS with placement-estimated parasitics,
propagated clocks and no derate; the SRAM clock pins are listed apart because
they are clocked early on purpose. Each took about three minutes on four
threads. The databases are not kept. The aim was a tree whose gated and free
registers arrive together, for skew under 80 ps and insertion delay under
350 ps.

.. list-table:: Flip-flop clock arrival, SS, placement estimate
   :header-rows: 1

   * - Variant
     - Structure
     - Arrival (ps)
     - Spread (ps)
     - Other findings
   * - A
     - SRAM clock pins off the tree during the build, then each on a buffer
       one level above its wrapper's leaf
     - 297 to 391
     - 94
     - SRAMs at 367 to 393 ps, after their write-data registers, and SRAM
       input hold at -102 ps (``wd_in``)
   * - D (route-1)
     - as A, but each SRAM's buffer fed from the clock pin of its wrapper's
       write-data clock gate
     - 297 to 381
     - 84
     - SRAMs at 252 to 301 ps; SRAM input hold met
   * - E
     - gates off the tree, one level of BUFx12 per 20 registers under each,
       each gate hung two levels above the nearest leaf
     - 236 to 601
     - 365
     - ICGx1 outputs with 664 ps slew against the 320 ps limit
   * - G
     - as E with ICGx5 and 30 registers a buffer
     - 236 to 359
     - 124
     - a gate's delay to its registers ranges from 63 to 149 ps with the
       register count and spread
   * - T3
     - G with each gate moved to the tree net whose arrival plus the gate's
       own delay comes nearest the free registers' centre
     - 208 to 399
     - 191
     - the 80 moved gates loaded the upper tree nets and slowed the free tree
   * - K
     - each gate cloned for every 24 registers and placed at their centre,
       clones off the tree and hung on the net that feeds the nearest leaf
     - 241 to 483
     - 242
     - the leaf feeds near the wrappers carry a dozen clones each
   * - L
     - clones on the tree, one tree for gates and registers
       (``-no_insertion_delay``)
     - 266 to 457
     - 191
     - the builder puts a subtree under every clone
   * - M (route-2)
     - clones on the tree, the builder's own gate tree and latency
       balancing, SRAMs on buffers fed like the nearest leaf
     - 314 to 373
     - 59
     - SRAMs at 269 to 351 ps

Route-1 was started with D, the builder's own gate tree with the SRAM clock
pins on buffers of their own, before the gate clones were tried. The
remaining spread in D lies in the gated branches. The builder balances each
gate as one sink, while a gate's delay to its registers depends on how many
registers it clocks and how far apart they lie, from 63 ps for 16 registers
in one row to 149 ps for the 126 read-data registers along a macro edge.
Cloning every gate for groups of at most 24 nearby registers (M) gives the
builder many small gated branches of equal size, and brought the spread to
59 ps, with insertion delay 23 ps over the 350 ps limit at this estimate.
Route-2 uses M. Moving gates by hand (T3, K) made things worse, because every
gate added to an upper tree net slows all the registers below it.
