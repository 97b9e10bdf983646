Cell count and TABLE_ENTRIES
============================

The specification plans about 50,000 cells and lets ``TABLE_ENTRIES`` move
within 16 to 32 to come nearest it. The count is taken from the flow's own
synthesis (``make synth``: Yosys with read_slang, ABC's delay script, no
full-adder map, LVT and SLVT), the first synthesis of the full design. Each
setting was synthesized from the same RTL (commit 7e00a6c) with
``VERILOG_TOP_PARAMS``.

.. list-table::
   :header-rows: 1

   * - TABLE_ENTRIES
     - Cells
     - Of which BUFx2
     - Cell area (um2, macros included)
   * - 32
     - 77,366
     - 4,900
     - 22,338
   * - 24
     - 75,661
     - 4,816
     - 21,962
   * - 16
     - 73,850
     - 4,744
     - 21,586

Every setting lies above the estimate, so the table is set to 16 entries, the
nearest. The design is not trimmed further: the count is an estimate, and
every unit is at the size its function needs. Most of the excess over the
plan's unit budgets is in the two recursion engines (about 36,700 cells mapped
for area, against about 17,000 planned), whose read paths, CORDICs and word
buffers hold about 7,000 flip-flops, and in the memory wrappers and their
central registers. With scan flip-flops swapped in, the placed design holds
72,272 cells.

The specification's ``cells`` setting for sign-off is 100,000, twice the
requirement's estimate; the size check (at most 1.5 times that) therefore
passes whatever ``TABLE_ENTRIES`` is. The figure judged here is the
requirement's 50,000.
