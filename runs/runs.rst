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
   * - first routed pass, partition sign-off (first_pass.rst)
     - 79eb05e
     - dbf_part
     - GDS, whole sign-off run: SIGNOFF PASS
     - +0.334 (sign-off, func slow)
     - 0
     - +0.030 (sign-off, shift fast)
     - none at global route
     - 0 (router and the kit's deck)
     - 1,510.08 x 880.74 µm, 61.79% at the floorplan
   * - first routed pass, top sign-off (first_pass.rst)
     - 286d8b5
     - dbf_top
     - GDS, whole sign-off run: SIGNOFF PASS (fifth run)
     - +0.962 (sign-off, func slow), +0.42 (flat, func slow)
     - 0
     - +0.019 (sign-off, shift fast), +0.022 (flat, shift fast)
     - 101 tracks left at global route, routed clean
     - 0 (sign-off's DRC); 194 markers of the router's own check where the notch pins abut the
       notch obstruction
     - L 6.898 mm²
   * - first clean run (closure.rst)
     - 8e14a04
     - both
     - partition SIGNOFF PASS, stopped in the top's run
     - not recorded
     - 0
     - not recorded
     - none
     - not run at the top
     - top hold buffers 2.11%, over the 2% target
   * - second clean run (closure.rst)
     - 81729e7
     - both
     - partition SIGNOFF PASS; top failed routing (a Via4 at the notch edge), stopped
     - +0.258 (partition, sign-off)
     - 0
     - +0.030 (partition, sign-off)
     - none
     - 1 in sign-off's routing check at the top
     - top hold buffers 1.77%
   * - release run (closure.rst)
     - 81729e7 (partition), 1c28348 (top)
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS at both levels
     - +0.258 (partition), +0.593 (top), +0.385 (flat, func slow)
     - 0
     - +0.030 (partition), +0.043 (top), +0.032 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check)
     - L 6.898 mm², hold buffers 0.140% and 1.756%
