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
   * - placement E = 3 (placement_e3.rst)
     - fb831df
     - dbf_part
     - detailed placement
     - +0.59
     - 0
     - repaired, 4 buffers
     - 1 track
     - not run
     - 1,510 x 873 µm, 68.9% placed
   * - placement E = 3 (placement_e3.rst)
     - fb831df
     - dbf_top
     - detailed placement
     - −2.20 (scan ports in func)
     - −8.65
     - repaired, 1 buffer
     - 21,302 tracks
     - not run
     - L 6.921 mm²
