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
   * - ECO trial 1 (eco.rst)
     - working tree before 9b445fd
     - dbf_top, ECO
     - ECO routed, the flow's report
     - +0.07 (flow, u_regs.access_rdata[22])
     - 0
     - +0.04 (flow)
     - none
     - 0 (router's check)
     - 86 cells added
   * - ECO trial 2 (eco.rst)
     - working tree before 9b445fd
     - dbf_top, ECO
     - ECO routed, the flow's report
     - +0.34 (flow)
     - 0
     - +0.04 (flow)
     - none
     - 0 (router's check)
     - 90 cells added
   * - ECO trial 3 (eco.rst)
     - 9b445fd
     - dbf_top, ECO
     - ECO routed; sign-off's slack, clocks, electrical, frozen, equivalence, placement, routing
       and antenna checks alone
     - +0.53 (flow), +0.588 (sign-off)
     - 0
     - +0.04 (flow), +0.043 (sign-off)
     - none
     - 0 (router's check, sign-off's routing check)
     - 68 cells added, 242 nets rerouted, no cell moved
   * - first release 1.1 run (eco.rst)
     - e2600c9
     - both
     - partition SIGNOFF PASS; the ECO's top failed parasitics, power and IR drop (names of the
       new registers), stopped
     - +0.258 (partition, sign-off)
     - 0
     - +0.030 (partition, sign-off)
     - none
     - not run at the top
     - 68 cells added
   * - release 1.1 run (eco.rst)
     - eb8c742
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS on dbf_part and on the ECO's top dbf_top_eco
     - +0.258 (partition), +0.588 (top), +0.385 (flat, func slow)
     - 0
     - +0.030 (partition), +0.043 (top), +0.032 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check)
     - L 6.898 mm², hold buffers 0.140% and 1.751%, 68 cells added
   * - release 1.2 run (spares.rst)
     - be0444a
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS on dbf_part and dbf_top
     - +0.316 (partition), +0.243 (top), +0.369 (flat, func slow)
     - 0
     - +0.047 (partition), +0.019 (top), +0.019 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check)
     - L 6.898 mm², hold buffers 0.113% and 1.344%, 55 and 95 spare groups
   * - release 1.3 run (eco_1_3.rst)
     - 9e537d3
     - both, ECO on the top
     - metal-only ECO, GDS, whole sign-off runs: SIGNOFF PASS on dbf_part and dbf_top_eco
     - +0.316 (partition), +0.242 (top), +0.369 (flat, func slow)
     - 0
     - +0.047 (partition), +0.019 (top), +0.019 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check against release 1.2's DEF)
     - L 6.898 mm², 25 spare gates used, 60 nets rerouted, masks Metal1 to Metal4 and Via1 to Via3
   * - first layout of the merged sources (power_1_4.rst)
     - 7ac06ec
     - both
     - GDS, sign-off's power check alone at each level
     - not judged
     - not judged
     - not judged
     - none
     - 0 (the router's check)
     - 244.77 mW (partition 55.373 mW, release 1.2's layout, top cells 23.281 mW)
   * - first gated layout (power_1_4.rst)
     - f770c2e
     - both
     - GDS, sign-off's power check alone at each level
     - +0.54 (partition), +0.56 (top), the flow's check
     - 0
     - +0.05 (partition), +0.06 (top), the flow's check
     - none
     - 0 (the router's check)
     - 198.21 mW, partition outline shrunk to 861.84 µm high
   * - first release 1.4 run (power_1_4.rst)
     - 3c35140
     - both
     - stopped by hand in the partition's DRC, after its mutants failed (25 of 30, under 26)
     - not recorded
     - 0
     - not recorded
     - none
     - not reached
     - partition outline shrunk, as at f770c2e
   * - second release 1.4 run (power_1_4.rst)
     - 0fedefb
     - both
     - SIGNOFF PASS on dbf_part, stopped in the top's sign-off: outline shrunk
     - not recorded
     - 0
     - not recorded
     - none
     - 0 (partition)
     - die 1,301,450 µm² against the frozen 1,329,988 µm²
   * - release 1.4 run (power_1_4.rst)
     - 52d4f5c
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS on dbf_part and dbf_top
     - +0.239 (partition), +0.533 (top), +0.239 (flat, func slow)
     - 0
     - +0.068 (partition), +0.021 (top), +0.023 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check)
     - L 6.898 mm², 199.51 mW, hold buffers 0.136% and 1.543%
   * - release 1.4's layout at 160 MHz (speed_1_5.rst)
     - 52d4f5c's build, 039d77d's constraints
     - both
     - sign-off's timing group at each level, flat timing and path classes
     - -0.167 (partition, complex weight), +0.227 (top) with min_period -0.267, -0.167 (flat)
     - -0.419 (partition), -1.676 (flat)
     - +0.068 (partition), +0.021 (top), +0.024 (flat, fast)
     - none
     - not run
     - highest frequency 155.8 MHz; clk_qtr-to-B_CLK skew +0.288 ns at most
   * - first 160 MHz layout (speed_1_5.rst)
     - 039d77d
     - both
     - GDS, sign-off's timing group at both grades, power of the partition at both grades
     - 150 MHz: +0.287 (partition), +0.367 (top); 160 MHz: +0.081 (partition), +0.061 (top)
     - 0
     - +0.054 (partition), +0.061 (top)
     - none
     - 0 (the router's check)
     - partition 44.67 mW at 150 MHz, 47.46 mW at 160 MHz
   * - release 1.5 run (speed_1_5.rst)
     - 0c04613
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS on dbf_part, dbf_part_160, dbf_top, dbf_top_160
     - 150 MHz: +0.287 (partition), +0.367 (top), +0.569 (flat); 160 MHz: +0.081, +0.061, +0.234
     - 0
     - +0.054 (partition), +0.056 (top), +0.054 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check)
     - 195.67 mW at 150 MHz, 207.90 mW at 160 MHz; hold buffers 0.142% and 1.219%; fmax 165.0 MHz
       (partition), 166.4 MHz (flat)
   * - release 1.6 run (repair_1_6.rst)
     - 38697e5, with 14f9a8f's route check
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS on dbf_part, dbf_part_160, dbf_top, dbf_top_160
     - 150 MHz: +0.382 (partition), +0.440 (top), +0.601 (flat); 160 MHz: +0.176, +0.134, +0.195
     - 0
     - +0.064 (partition), +0.044 (top), +0.044 (flat, fast)
     - none
     - 0 (sign-off's DRC and the router's check)
     - 197.32 mW at 150 MHz, 209.66 mW at 160 MHz; hold buffers 0.133% and 1.347%; fmax 165.9 MHz
       (partition), 165.4 MHz (flat)
   * - release 1.7 run (repair_1_7.rst)
     - dbfcf0f
     - both
     - GDS, whole sign-off runs: SIGNOFF PASS on dbf_part, dbf_part_160, dbf_top, dbf_top_160
     - 150 MHz: +0.382 (partition), +0.595 (top), +0.621 (flat); 160 MHz: +0.176, +0.289, +0.215
     - 0
     - +0.064 (partition), +0.042 (top), +0.051 (flat, fast, func), +0.013 (flat, fast, shift)
     - partition 1 track on 1 gcell edge; top 248 tracks on 151 gcell edges over the derated
       capacity, 52 edges over their free tracks; detailed routing ends with 0 violations
     - 0 (sign-off's DRC and the router's check)
     - 197.89 mW at 150 MHz, 210.26 mW at 160 MHz; hold buffers 0.133% and 1.011%; fmax 165.9 MHz
       (partition), 165.9 MHz (flat)
