ECO 1
=====

ECO 1 makes register address 30 the read-only frequency register FREQ of
release 1.1 (*Carrier recovery interface*, section Frequency register). The
RTL, model, testbench, vectors and constraints of release 1.0 (commit
51a30dd) stay as they are, so that make still rebuilds the frozen database
from them. The change is kept in this folder as patches, and make applies
them to a copy of the tree in ``build/eco1/tree``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change. ``cr_estimator`` brings ``freq_prev`` out as a port,
       ``carrier_recovery`` routes it to ``cr_table``, and ``cr_table``
       answers a read of address 30 with the value saturated to 12 bits.
       No flip-flop is added, because the reply queue already holds bits
       11:0.
   * - ``model.patch``
     - The reference model and the case generator
   * - ``bench.patch``
     - The testbench, which takes the folder of its vectors from the define
       ``CASES`` (default ``tests/cases/``)
   * - ``eco.mk``
     - The make targets below, included from the top Makefile
   * - ``eco1_layout.tcl``
     - The netlist change on release 1.0's final database, routed
   * - ``layout.mk``
     - The layout targets below, included from the top Makefile
   * - ``freq_saturation_tb.sv``, ``check_freq_saturation.sh``
     - The unit bench of the FREQ saturation and its script
   * - ``design.json``
     - The design description of the patched copy, with every RTL, bench,
       model and vector path in ``build/eco1/tree``

The patches are unified diffs against release 1.0 for ``patch -p1`` from
the repository root.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco1-tree``
     - Copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``constraints/``
       to ``build/eco1/tree``, applies ``rtl.patch``, ``model.patch`` and
       ``bench.patch`` in that order, writes the copy's vectors with its own
       model and runs the model's checks there
   * - ``eco1-synth``
     - Synthesizes the patched RTL with the release's flow settings in
       ``build/eco1/flow``. Its ``1_synth.v`` is the reference netlist for
       equivalence. Only ``rtl.patch`` is needed.
   * - ``eco1-bench``
     - Runs ``signoff run signoff/carrier_recovery_eco1.toml --only
       lock,design,bench`` on the copy, in ``build/signoff_eco1_bench``
   * - ``eco1-saturation``
     - Runs ``freq_saturation_tb.sv`` (``check_freq_saturation.sh``): the
       patched ``cr_table`` alone, its frequency input driven with 6,060
       values over the whole 20-bit range, the 12-bit range ends and every
       entry index, each read of address 30 compared with the saturated
       value. It exercises the saturation, which the block bench cannot
       reach within the input contract.
   * - ``eco1-saturation-faults``
     - Runs the saturation bench on two broken copies of the patched RTL
       (truncation instead of saturation; a range test one bit too narrow)
       and fails unless it fails on both

The layout change is a script on release 1.0's final database
(``build/flow/results/carrier_recovery/base/6_final.odb``), never a run of
the flow's own stages, in ``build/eco1/layout``.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco1-layout``
     - Runs ``eco1_layout.tcl``: finds the frequency register, the read
       address register and the read value of each reply bit by query, adds
       the read-back gates in filler and decap sites near their anchors
       (only the fillers and decaps under them are removed), routes the
       changed nets incrementally to 0 violations and writes ``5_route.odb``
   * - ``eco1-final``
     - The flow's final report and GDS stages on that database
   * - ``eco1-views``, ``eco1-views-check``
     - The hand-off views and their checks, as for release 1.0
   * - ``eco1-views-commit``
     - Copies the ECO's Liberty views, late and early, into ``views/eco1/``
   * - ``eco1-own-checks``
     - The project's own checks on the ECO's layout and patched RTL (the
       four-state run on the copy's vectors, which read FREQ), and
       ``eco1-saturation``
   * - ``eco1-signoff``
     - ``signoff run signoff/carrier_recovery_eco1.toml``, then the own
       checks and the views check; ``make signoff`` runs it after release
       1.0's

A target is redone when the content of its inputs changes, never on a date
alone. The hashes are kept in ``build/eco1/stamps``. A missing patch, or one
that does not apply exactly (no fuzz), stops make.

The copy is made in two stages. The RTL stage copies ``rtl/`` and applies
``rtl.patch``, and synthesis reads it alone, so it can run before the other
patches exist. The second stage copies the other folders again over it
whenever they or their patches change. ``model.patch`` and ``bench.patch``
must therefore leave ``rtl/`` alone, and ``eco1-tree`` stops if one of them
touches it.
