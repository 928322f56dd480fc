First routed pass of both levels
================================

Both levels were taken from synthesis to GDS at full size (E = 3) with the stage scripts in
flow/, and the sign-off command was run whole on each. On the layout of commit 286d8b5 (its GDS
written without time stamps since bbe2242) both levels end in SIGNOFF PASS: the partition in
25 minutes and then the top in 1 hour 40 minutes, 91 of them in DRC.

Top floorplan
-------------

The first placement left the buses between u_part0, u_part1 and the top region one 40 µm column
to pass, and global routing overflowed by 21,302 tracks there (placement_e3.rst). The fallback
floorplan puts u_part3 in the north-east corner and the top region between u_part3 and a mirrored
u_part2, so that both port windows open into it. Four more causes of overflow were found in the
congestion reports and fixed in turn.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Global-route overflow after it
   * - the router took the die's bounding box and routed over the notch
     - every routing layer obstructed over the notch
     - 178 tracks at placement estimates
   * - scan replacement destroyed the flops and with them their placement groups, so beam_sum's
       box held nothing
     - the scan twin joins the group of the flop it replaces
     - (with the next fix)
   * - cnv_in's element registers of u_part0 and u_part1 were placed far east, and each element
       bit crossed the channel twice
     - fences for them in front of each port window
     - 13,470 tracks at the stage's own layer adjustments
   * - the channel's Metal3 kept half its tracks for pin access
     - top adjustments of 0.5, 0.25, 0.15 and 0.15 on Metal2 to Metal5
     - 112 tracks
   * - the port buffers of the notch pins were pushed out of the channel by its partial blockage
     - partial blockages removed after global placement
     - 101 tracks, routed with no marker left

.. code-block:: text

   [WARNING GRT-1285] 379 nets must cross the edge of the area from (0.0, 0.0) to (3031.2,
   2536.4) um, but at these settings the router counts 279 tracks across it
   [INFO GRT-9011] Tightest area (3816.0, 1440.0) (3844.8, 1468.8) um: 107% of what detailed
   routing can fill; 0.1% of the die is above 100%.

The 60 µm channel under the north row was widened to 80 µm for the 166 nets of u_part0 and
u_part1 beside the registers' pins, and the L grew from 6.761 to 6.898 mm².

Clock trees
-----------

The tree builder left u_part0's clock pin on a leaf 2.3 mm away (a slew of 1.9 ns) and balanced
the partitions' pins with the top's registers, so that the partitions' registers came about
1.05 ns late. Taps in front of each partition's clock pins, left out of the tree, and timing views
written with propagated clocks (the first views had zero insertion delay) fixed both. Inside the
partition, five buffers at the clk_qtr root bring it to clk_bf's arrival. In shift mode the pclk
tree reached its registers 1.79 ns before the core tree, and flat timing read a hold miss of
−1.36 ns over 205 endpoints, so 15 buffers after the pclk root mux balance it.

Sign-off findings and fixes
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - Fix
   * - partition, first whole run
     - bench runs failed from a random two-state start (beam_valid high during rst_n, 6.666 ns)
     - the bench resets the design once before every run (48e1926)
   * - partition, first whole run
     - 312 crossings between clk_bf and clk_qtr unlisted; shift-mode hold −0.003 ns at the fast
       corner; 62 ports without a buffer
     - related_clocks for the partition, both corners in the layout stages, buffer_ports
   * - top, first whole run (stopped during DRC)
     - antenna ratio 201.88 on u_part2/elem_data[0]; two slews of 2.58 ns; 20 scan outputs with
       no buffer; the partition's layout not signed off
     - antenna margin of 20%, scan outputs buffered, partition run again
   * - top, second whole run (stopped after its electrical check)
     - slews of 2.533 ns on one net of steer against 2.507 ns
     - top repaired against a slew limit of 1.5 ns

The project's flat timing found shift-mode hold misses at the scan inputs after the routed repair
in func had taken back delay, so shift-mode hold is mended last on the routed top
(flow/6_2_shift_eco.tcl). A shift hold margin of 0.25 ns at the tree stage had taken the hold
buffers of the partition to 9.4% of its cell area, and was withdrawn.

.. code-block:: text

   dbf_top, third whole run, stopped during drc
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  crossings    8 of 8 items passed, 52 s
   PASS  electrical   19 of 19 items passed, 69 s
   PASS  slack        48 of 48 items passed, 70 s
   PASS  clocks       19 of 19 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 199 s
   PASS  routing      6 of 6 items passed, 204 s
   PASS  ir           2 of 2 items passed, 265 s
   ERROR lvs          11 of 12 items passed, 354 s
           error inside/dbf_part: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first
   PASS  mutants      2 of 2 items passed, 639 s

The lvs error was one of order. The partition's passing run had been made on a GDS that the
merge wrote with time stamps, and a later rebuild of the unchanged layout (the DEF has the same
checksum) wrote a new file. GDS is now written without time stamps.

The fourth top run followed a partition run on that GDS. Its lvs check passed, and failed only
on the pending row dbf_top:lvs, under which nothing failed any more. The run was stopped with
one DRC part (latch-up, extra4) still running after 92 minutes, the other eight parts clean,
and the row was removed. The fifth run passed whole:

.. code-block:: text

   SIGNOFF PASS dbf_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  drc          3 of 3 items passed, 1521 s
   figures: setup_slack_ns=0.33419 hold_slack_ns=0.0303 power_mw=51.869

   SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  slack        48 of 48 items passed, 154 s
   setup/func/slow_1p08V_125C 0.96167 ns, scan_in[0] to u_apb_slave.access_wdata[24]$_DFFE_PP_/SCD
   hold/func/fast_1p32V_m40C 0.035216 ns, u_regs.traj_addr[3]$_DFFE_PP0P_/Q to u_regs.traj_addr[4]$_DFFE_PP0P_/SCD
   hold/shift/fast_1p32V_m40C 0.018738 ns, cnv_data[156] to u_cnv_in.elem_data[156]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 433 s
   drop/VDD 0.18458 % (at most 1), drop/VSS 0.19042 % (at most 1)
   PASS  lvs          11 of 11 items passed, 482 s
   PASS  drc          3 of 3 items passed, 5456 s
           note: black boxes, not checked inside: dbf_part (passed in build/signoff/dbf_part/report.json)
           note: density was not checked
   figures: power_mw=229.38 cell_area_um2=3.6038e+05 timed_endpoints=14723 exceptions=10

The top's power counts each partition with the 51.87 mW of its own run. The static drop of
the top (0.19%) and of the partition (0.13%) add to 0.32% against the specification's 3%.

.. list-table::
   :header-rows: 1

   * - Top run
     - Layout
     - Result
   * - third
     - 286d8b5
     - every finished check passed but lvs (no passing partition run on its GDS), stopped in DRC
       after 47 minutes
   * - fourth
     - 286d8b5
     - every finished check passed, lvs failed only on its stale pending row, stopped in DRC
       after 92 minutes with eight of nine parts clean
   * - fifth
     - 286d8b5
     - SIGNOFF PASS, 30 checks

Not checked
-----------

Sign-off's DRC notes at both levels that density was not checked. The top's DRC and LVS take the
partitions and the RAMs as black boxes, covered by the partition's own run and by the kit.

The router's own check marks each of the 194 converter pins on the notch's inner edges as a short.
The database obstructs the notch on every layer up to the die edge, and the pins abut that edge.
With those obstructions taken out of a copy of the routed top, the router's check (check_drc)
finds no marker, and with them it finds the 194, so the markers come from the contact alone.
Sign-off's routing check and DRC pass on the same layout, and the markers stand under their own
key in the pending list. A floorplan that cuts the notch obstruction back around each pin would
remove them, at the cost of a new layout and sign-off run.

The kit's antenna deck credits a diode that only a higher metal joins. A copy of the deck without
that credit, made at run time, was run once by hand on the top's GDS of this layout and gave no
marker, so the partition pins need no extra diodes. It is not a make target.

The flow extracts with the kit's one nominal rules set, so the project's flat timing uses one set
of parasitics at both corners, while sign-off scales it to maximum and minimum RC.
