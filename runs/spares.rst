Release 1.2: spare cells and the revision byte
==============================================

Release 1.2 is a new layout of both levels with release 1.1's function. The sources of main
carry release 1.1's WEIGHT_ERR patch as their own RTL, model, bench and cases, ID reads 0x44424602
with each revision bit from a kept tie cell beside one of the other value, dbf_part gains
spare_in[3:0] and spare_out[3:0], and a spare stage after global placement places groups of spare
cells at both levels (specification, Spare cells). The release run is ``make signoff`` on a clean
checkout of commit be0444a.

Spare stage
-----------

The first layout placed 55 groups in the partition and 95 at the top, and both levels routed
clean. Three faults of that layout were found and mended before the release run.

The top's clk_bf spare flops hung on the root mux's net, beside the three root gates g_bf, g_half
and g_qtr, because the clock walk passed through g_bf, whose enable is a constant. The tree
builder then buffered the root net for 45 far-flung sinks, which delayed every tree below it: the
clk_bf tree's wire grew from 91,460 µm (release 1.0's top) to 115,693 µm and its least latency from
1.46 to 1.82 ns, and hold repair put 712 hold buffers (8,539 µm², 2.21% of the cell area) on the
top, against the limit of 2%. The walk now stops at a clock gate whose enable is a constant,
followed back through the buffers and inverters that repair put on its tie net, so the clk_bf spare
flops join the gated tree of the functional registers. The trial of the spares (below) found the
same fault from the other side: the project's equivalence step gave no answer on a change that used
a spare flop on the root net.

The floorplan check found two spare flops of one top group on clk_bf among clk_half registers:
their nearest register at global placement, on clk_bf, had moved 77 µm in legalization. A spare
flop now takes the tree of most of its eight nearest registers, and the check accepts a spare flop
whose tree clocks at least two of its eight nearest registers in the routed layout.

With that change the top's hold buffers rose again, to 577 cells and 7,722 µm². Of them, 231 came
from hold repair on global-route estimates, at 41 endpoints (the traj_held, access_rdata and
beam_sum first registers), where the extracted layout read positive slack without them: with that
repair left out at the top, the routed repair found one endpoint to mend. The top now mends hold on
the routed layout alone, and its hold buffers are 369 cells and 5,260 µm². Flat timing then read
the converter inputs in shift mode at +0.004 ns at the fast corner, 15 ps tighter than the top
alone, because the tester's budget follows the mean clock arrival, which the partitions' registers
move. The routed shift-mode repair gives those inputs a margin of 0.08 ns instead of 0.05 ns; a
first try that gave every input 0.08 ns delayed scan_in[0] and failed func-mode setup there by
0.080 ns, so the scan inputs keep 0.05 ns. Flat hold is then +0.019 ns in both modes.

.. list-table:: The top through these changes (flow's layout, sign-off's extraction where named)
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Hold-buffer area (µm²)
     - clk_bf tree wire (µm)
     - Timing
   * - release 1.0's top, same count
     - 443
     - 6,307
     - 91,460
     -
   * - first spare layout
     - 712
     - 8,539
     - 115,693
     - sign-off top +0.355 / +0.080 ns
   * - walk stops at the constant root gate
     - 432
     - 5,744
     - 103,565
     - flow +0.84 / +0.03 ns
   * - tree of the eight nearest registers
     - 577
     - 7,722
     - 105,603
     - flow +0.37 / +0.03 ns
   * - hold mended on the routed layout alone
     - 347
     - 4,903
     - 105,603
     - sign-off top +0.244 / +0.019 ns, flat shift fast hold +0.004 ns
   * - converter inputs at 0.08 ns (release)
     - 369
     - 5,260
     - 105,603
     - sign-off top +0.243 / +0.019 ns, flat +0.369 / +0.019 ns

Trial of the spares
-------------------

trial/ (in the commits of release 1.2; release 1.3's ECO stage replaced it) held a metal-only
change on a copy of the routed top that was not released: beam 0's
WEIGHT_ERR takes only the first clk_bf cycle of a set pulse, with one spare flop on clk_bf
(spare_top_g032_sdfrbpq_0), its group's inverter and nor2, and revision bit 0 moved from its tielo
to its tiehi (0x03). The change rewires 9 nets and places, moves or removes no cell.

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Release layout
   * - sign-off equiv
     - pass
     - pass (2,903 register next states, 103 outputs)
   * - sign-off frozen (base_layers, placement, pins, pin_order, outline, ports)
     - pass
     - pass, 0 cells added, removed, resized or moved, 9 nets rerouted
   * - sign-off timing
     - pass, +0.355 / +0.080 ns
     - pass, +0.243 / +0.019 ns
   * - project's equivalence step
     - no answer after 1,860 s (spare flop on the root net)
     - equivalent in 29 s

Release run
-----------

``make signoff`` on a clean checkout of be0444a (build folder empty) laid out both levels and ended
in SIGNOFF PASS on both, and every project script passed:

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1672 s
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 6323 s
    ok   top hold buffers: 1.344% of 391286 um2 of standard cells, spares included, against 2% (1.437% of the 365948 um2 without them)
    ok   spare reach: routed, nand2 within 137.3 um of all 22262 functional cells (worst max_cap6527), limit 150 um
    ok   shift_fast hold: WNS +0.019 ns against +0.000 ns, TNS +0.000 ns, 0 endpoints with negative slack

``make handoff`` at 44637be, which adds the partition's reserved inputs to the hand-off check's
expected findings and changes no layout input, built the set from that run's layout and passed
every SDC at every corner. The routed DEFs equal those of the working tree byte for byte.

.. list-table:: Release 1.2 against release 1.1 (sign-off and the project's scripts)
   :header-rows: 1

   * - Figure
     - dbf_part 1.1
     - dbf_part 1.2
     - dbf_top 1.1
     - dbf_top 1.2
   * - cells as placed
     - 39,490
     - 39,928
     - 21,854
     - 23,782
   * - placed utilization
     - 71.3%
     - 72.3%
     - 52.0%
     - 52.3%
   * - worst setup, hold (ns)
     - +0.258, +0.030
     - +0.316, +0.047
     - +0.588, +0.043
     - +0.243, +0.019
   * - flat worst setup, hold (ns)
     - \-
     - \-
     - +0.385, +0.032
     - +0.369, +0.019
   * - skew at most, slow and fast (ns, flat)
     - \-
     - \-
     - 0.452, 0.194
     - 0.446, 0.233
   * - insertion at most, slow and fast (ns, flat)
     - \-
     - \-
     - 2.928, 1.243
     - 3.067, 1.355
   * - power (mW)
     - 53.4
     - 55.4
     - 235.4
     - 245.3
   * - static IR drop
     - 0.115%
     - 0.184%
     - 0.144%
     - 0.180%
   * - hold buffers, share with (without) spares
     - 0.140%
     - 0.113% (0.116%)
     - 1.751%
     - 1.344% (1.437%)
   * - hold-buffer area (µm²)
     - about 910
     - 749
     - about 6,308
     - 5,260
   * - scan chains (flops)
     - 1,246 to 1,247
     - 1,274 to 1,275
     - 724 to 725
     - 772
   * - spare groups, cells, area (µm²)
     - none
     - 55, 880, 14,669
     - none
     - 95, 1,520, 25,338
   * - worst reach of a spare type (µm, limit 150)
     - \-
     - 132.5
     - \-
     - 137.3

Release 1.1's hold-buffer areas are its shares times its cell areas; the plan's estimate of about
5,250 µm² at the top is below the 6,308 µm² that release 1.1's share gives. The top's power rose by
10 mW and the partition's by 2 mW. The spare flops (190 and 110) and the longer clock trees that
reach them along the channels (the top's clk_bf tree wire grew from 91,460 to 105,603 µm) are the
likely cause; the two were not measured apart. The top's worst
hold is a scan link from the spare flop spare_top_g072_sdfrbpq_0 into the clk_bf register
u_regs.cal_delay[166] at the fast corner.


Not checked
-----------

Sign-off's DRC leaves density out. The trial ran only the three checks above and the project's
equivalence step; its GDS was not run through DRC or LVS. The edit cases of the floorplan check
name cells of the current layout, so a layout that numbers its groups differently makes a case
stop on a missing cell, which fails the case run.
