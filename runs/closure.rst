Closure and release run
=======================

The first signed-off layout (commit 286d8b5, first_pass.rst) left five things that a chip
integrator would not accept: the converter and framer budgets counted from the mean clock
arrival instead of the forwarded clocks, so the framer's hold at beam_clk was never checked; the
project's timing scripts read one nominal extraction at both corners; the router's own check
marked all 194 notch pins; the partitions' scan chains held 1,656, 1,656, 1,655 and 20 flops; and
the locked limits had moved to pin timing at the two interfaces and a die-area goal for the
partition. The fixes below were judged on quick sign-off runs of single checks and on the
project's scripts, and the release run then rebuilt both levels from a clean checkout.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Seen in
   * - beam_clk rose with each beam word's launch, 1.4 to 1.9 ns after the data's clock, so
       the framer's hold at the 0 ns minimum failed by that much
     - beam_clk from the falling clk_bf edge in mid-phase 1 and 3, on an inverted-clock
       register at its port; beam outputs timed against a generated clock on the beam_clk pin
     - framer window 9.547 ns before and 2.924 ns after the edge (slow corner)
   * - the converter's 10.5 ns counted from the mean arrival at cnv_in, not from cnv_clk at its
       pin
     - converter inputs timed against a generated clock on the cnv_clk pin
     - sign-off timing of the inputs, converter window
   * - the database's obstruction of the area outside the die touched the 194 notch pins
     - one obstruction a routing layer up to the die edge with a 0.24 µm pocket at each pin's
       outer end, and the cut layers obstructed over the whole notch
     - router's check 194 markers before, none after
   * - chains of 1,656 and 20 flops in each partition
     - four equal chains a level, clock domains in turn, a lockup latch at each change of tree
     - chains of 722 (top) and 1,246 or 1,247 (partition)
   * - timing scripts on one nominal extraction
     - the scripts read sign-off's netlists and extraction of each corner, one corner a session;
       the flow writes the same corner copies for its reports and timing views
     - every clock figure at both corners

Three faults surfaced while these went in. The routed repair's shift-mode margin at the tree
stage, on placement estimates, put chains of delay cells on 134 converter inputs that the
extracted wires did not need, and took the top's hold buffers to 2.11% of its cell area; the
tree stage now leaves the tester inputs to the routed repair, and the share is 1.756%. With the
database's obstruction gone, the router put a Via4 cut 0.04 µm from the die edge at
cnv_data[191], which sign-off's routing check failed; the cut layers are now obstructed over
the notch. The partition's abstract tied each input's gate area to Metal4, so the router's
antenna check passed a hold buffer's Metal3 wire to u_part0/reload_data[11] that sign-off's check
counted at a ratio of 354; the abstract now gives the gate area on every layer.

The release run
---------------

A first clean run at commit 8e14a04 was stopped after its partition had passed, when the
hold-buffer script read 2.11% on its top. A second, on a clean checkout of commit 81729e7,
passed the partition again and failed the top's routing check on the Via4 above, and was
stopped. A quick run of single checks on the mended top then found the antenna fault, and the
top's fixes went into commits 762e3d3 to 1c28348. The checkout of 81729e7, brought to 1c28348,
rebuilt both levels: the partition's GDS came out byte for byte the same (sha256 8a925ffb…), so
its passing run stands, and the top was signed off on it with the remaining steps of ``make
signoff``, the sign-off of the top and then the project's scripts. CI on a clean checkout of
commit 99c4f29, after the records, rebuilt both GDS with the same sha256 (8a925ffb… and
dcf00421…) in 17 minutes.

.. code-block:: text

   dbf_part, at 81729e7
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  slack        42 of 42 items passed, 110 s
   PASS  routing      6 of 6 items passed, 197 s
   PASS  ir           2 of 2 items passed, 315 s
   PASS  lvs          10 of 10 items passed, 345 s
   PASS  drc          3 of 3 items passed, 1447 s
   SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   dbf_top, at 1c28348
   PASS  slack        48 of 48 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 186 s
   PASS  routing      6 of 6 items passed, 358 s
   PASS  ir           2 of 2 items passed, 474 s
   PASS  lvs          11 of 11 items passed, 524 s
   PASS  drc          3 of 3 items passed, 6544 s
   SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   setup/func/slow_1p08V_125C 0.59286 ns, scan_in[0] to u_apb_slave.access_wdata[8]$_DFFE_PP_/SCD
   output_setup/func/slow_1p08V_125C 2.479 ns, u_beam_out.beam_data[63]$_DFF_PP0_/Q to beam_data[63]
   hold/func/fast_1p32V_m40C 0.053873 ns, u_regs.command_wdata[28]$_DFFE_PP_/Q to u_steer.g_traj[0].u_ram.u_macro/A_DIN[60]
   hold/shift/fast_1p32V_m40C 0.043138 ns, cnv_data[3] to u_cnv_in.elem_data[3]$_DFF_P_/D
   drop/VDD 0.12417 %, drop/VSS 0.14133 %

The project's scripts then passed on the same output, the last step of ``make signoff``:

.. code-block:: text

   floorplan rules met (both levels); routed-layout checks: every item ok, router_drc 0
   scan shift part: PASS, 4 chains; scan shift top: PASS, 20 chains, 22836 flops
   PASS  four-state reset  52 registers at their reset values, no unknown output in 2623 clk_bf cycles
   flat timing: PASS    clock skew: PASS    port windows: PASS
   crossing report: PASS    hold buffer share: PASS    area and utilization: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 286d8b5
     - Release
   * - partition setup / hold (sign-off, worst of all modes and corners)
     - +0.334 / +0.030 ns
     - +0.258 / +0.030 ns
   * - top setup / hold (sign-off)
     - +0.962 / +0.019 ns
     - +0.593 / +0.043 ns
   * - flat setup / hold, slow corner (project script)
     - +0.422 / +0.053 ns (nominal extraction)
     - +0.385 / +0.233 ns
   * - flat hold, fast corner, func / shift
     - +0.053 / +0.022 ns (nominal extraction)
     - +0.032 / +0.032 ns
   * - skew, slow / fast corner
     - 0.502 ns (nominal extraction at both)
     - 0.378 / 0.194 ns
   * - insertion, slow / fast corner
     - 2.856 ns (nominal extraction at both)
     - 2.854 / 1.243 ns
   * - framer window at the pins, before / after beam_clk's edge (slow)
     - not checked; hold short by the beam_clk register's path, about 1.4 ns
     - 9.547 / 2.924 ns
   * - hold buffers, partition / top
     - 0.139% / 1.093%
     - 0.140% / 1.756%
   * - longest scan chain
     - 1,656 flops
     - 1,247 flops
   * - router markers, top
     - 194
     - 0
   * - power, partition / top
     - 51.9 / 229 mW
     - 53.4 / 235 mW
   * - IR drop, partition + top
     - 0.13% + 0.19%
     - 0.115% + 0.141%

The top's hold-buffer share rose with the converter inputs' shift-mode hold, which counts from
the mean scan_clk arrival at the port registers, while the cnv_in registers sit on the deeper
clk_qtr tree. The partition's setup figure is a recovery path of rst_n.

Not checked
-----------

Sign-off's DRC leaves density out at both levels. The stricter antenna deck that first_pass.rst
describes (no credit for a diode that only a higher metal joins) was run once by hand on the
release top's GDS (sha256 dcf00421…) and found no marker in 19 minutes; it is not a make target. The top's hold-buffer share leaves 0.24 points to its
limit, and a layout change moved it by up to 0.4 points in the runs before the release.
