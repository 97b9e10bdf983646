Runs
====

One row for each run that produced a database or a verdict. Timing is setup at
SS with the specification's derates and uncertainty; hold is not judged before
the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, die)
     - Record
   * - place-1
     - b3b4d97
     - detailed placement
     - 0 (worst slack +9.3)
     - 0
     - not judged
     - not routed
     - not run
     - 43,782 (414.72 x 105.57)
     - place-1.rst
   * - cts-explore-1
     - b3b4d97
     - stock clock tree; global route stopped
     - -178
     - -5,109
     - 8,181 hold buffers inserted
     - not converging, stopped
     - not run
     - 43,782
     - cts-explore-1.rst
   * - schedule model
     - 759d32a
     - cycle model
     - 
     - 
     - 
     - 
     - 
     - 
     - schedule_model.rst
   * - synthesis at TABLE_ENTRIES 16, 24, 32
     - 7e00a6c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - table_entries.rst
   * - mutants
     - 58db8e7, d508c34, 614bdd1
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - own checks
     - ce88ac6
     - failure demonstrations
     - 
     - 
     - 
     - 
     - 
     - 
     - own_checks.rst
