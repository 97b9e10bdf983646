rtl-2: the frequency register in the main RTL (revision 2.0)
=============================================================

Revision 2.0 makes the read-only frequency register FREQ of release 1.1
part of the main tree (*Carrier recovery interface*, section Frequency
register). The RTL and model changes are release 1.1's patches, applied as
they stood with no fuzz. ``cr_estimator`` brings ``freq_prev`` out as a
port, ``carrier_recovery`` routes it to ``cr_table``, and ``cr_table``
answers a read of address 30 with the value saturated to 12 bits. No port,
memory, clock or table size changes, and ``TABLE_ENTRIES`` stays 16.
Release 1.1 changed the bench only to take the folder of its vectors from
a define, which nothing needs once the vectors are in ``tests/cases/``, so
``tb/carrier_recovery_tb.sv`` is unchanged.

``make vectors`` rewrote the vectors of nine runs. Those of workload,
overflow and review read no FREQ and stay as they were. Every file equals
the one that release 1.1's patched copy wrote. The unit bench of the
saturation is now ``tb/freq_saturation_tb.sv`` with
``scripts/check_freq_saturation.sh``, run by ``make own-saturation`` (in
``make ci`` and ``make own-checks``) and ``make own-saturation-faults`` (in
``make ci``). The ECO folder, its make targets and its sign-off
configuration were removed, because their patches no longer apply to the
main tree.

Runs
----

Every run in the table was made on the working tree on top of commit
57442f7, before it was committed, with at most 4 threads except synthesis
(8, the flow's fixed count).

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
     - Figures
   * - ``make model-check check-vectors``
     - pass
     - the regenerated vectors equal the committed ones
   * - ``signoff run signoff/carrier_recovery.toml -j 4 --only
       lock,design,bench,coverage,mutants``
     - SIGNOFF PARTIAL, 5 checks passed, none failed
     - bench 15 of 15 items (12 runs), 435,748 cycles, 550 Msymbol/s;
       lines 98.8 % (1,646 of 1,666), branches 98.18 % (809 of 824);
       mutants 28 of 30 and 18 of 20 (runs/mutants.rst)
   * - ``make synth FLOW_WORK=build/h1/flow``
     - done in 108 s
     - 74,655 cells, 16,821 flip-flops (synthesis report)
   * - ``signoff run signoff/carrier_recovery.toml -j 4 -D
       work=build/h1/flow --only lock,design,gatesim``
     - SIGNOFF FAIL, gatesim 12 of 13 items
     - every run passes on the synthesized netlist from three random
       starts and from all ones; there is no final netlist
   * - ``make own-fourstate``
     - pass
     - qpsk, config and reset: 0 of 9,806 cycles with an unknown control
       output (qpsk 4,708 input beats, the FREQ reads included)
   * - ``make own-interlock``
     - pass
     - review passes, ring 0 held 198 of 13,523 ready injection turns
   * - ``make own-saturation``
     - pass
     - 6,060 reads, 3,015 above 2,047 and 1,946 below -2,048, 0 errors
   * - ``make own-saturation-faults``
     - pass
     - status 1 on the truncating copy (4,960 errors) and on the copy whose
       range test is one bit too narrow (2,953 errors)

The gate-level check stopped on the final netlist, which does not exist
for this RTL yet:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 108 s
           error final/build: files.odb: there is no file build/h1/flow/results/carrier_recovery/base/6_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision 2.0
   * - Bench
     - 15 of 15 items
     - 15 of 15 items
   * - Coverage, lines and branches
     - 98.8 %, 98.3 %
     - 98.8 %, 98.18 %
   * - Mutants, over all and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Cells at synthesis (synthesis report)
     - 73,811
     - 74,655

Release 1.0's figures are route-15's, and its cell count comes from the
synthesis report of the same RTL.

The list of unreached code holds the same 16 rows as on release 1.1's
patched copy. The one in the new logic is the saturating arm of ``freq_read`` in ``cr_table``,
which needs a frequency beyond the input contract. The saturation bench
covers it on ``cr_table`` alone.

A whole ``signoff run signoff/carrier_recovery.toml`` of revision 2.0's
RTL and vectors against release 1.0's layout in ``build/flow`` (8 jobs)
read SIGNOFF FAIL on ``gatesim`` and ``rtl``, as it must. Release 1.0's
netlists have no FREQ read logic, so the nine runs that read FREQ fail on
both of them, and 86 of 17,103 registers' next states (bits of
``u_table.queue_data``) differ from the RTL. The other checks passed or
did not apply.

Not run
-------

No layout of revision 2.0 exists. Floorplan, placement, clock tree,
routing and the final netlist were not built, so gate-level simulation of
the final netlist, equivalence, timing, the physical checks, the views and
the own layout, clock, wrapper and scan checks were not run on it. The
formal set-ups of the survivors were not run again, because their modules
are unchanged. ``make ci`` was not run as a whole.
