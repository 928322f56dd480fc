Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - trial synthesis E = 2 to 5 (trial_synthesis.rst)
     - 89d9ba8
     - both
     - synthesis
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - L 6.79 mm² at E = 3
