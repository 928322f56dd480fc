Release 1.6: repairs of the resets, the APB handshake, the minimum dwell and the grid
=====================================================================================

Release 1.5 (commit 0c04613) is signed off at 150 and 160 MHz. Release 1.6 is one new layout of
both levels with five repairs, signed off again at both grades. Its function, pins, outline,
spares, revision ties and ID (0x44424603) are release 1.5's apart from the repaired rules.

Faults and repairs
------------------

**A write cut by presetn answered the next access.** A write of CARRIER_RATIO that waits for a
job, cut by presetn after its request had reached the core, completed in the core when the job
ended and was acknowledged there to whatever request then stood. The APB slave had judged the
handshake idle from its own cleared request and acknowledge, so that request was already the
next access's, which then ended with the cut write's acknowledge and stale read data and was
never executed. regs now marks an access as cut when its synchronized request falls or presetn is
seen before it is answered, completes it and acknowledges nothing. The next access waits with
PREADY low until the cut write has completed and is then served as itself. The interface
specification states the idle bound (four pclk plus six clk_bf cycles, the two adding) and this
wait.

**rst_n could change a RAM's pins between clock edges.** rst_n cleared the registers that drive
the trajectory RAMs' enable, write enable, address and write data asynchronously, while the
phase counter, whose reset is synchronous, could still pass a clk_half edge, so a clear inside a
RAM's setup window could write another entry. presetn likewise could clear an access's launch at
the pclk edge that loaded its address. Both resets are now sampled by two-register synchronizers
(u_counter_sync and u_apb_sync take the reset pin as data), and core_release clears the core and
the partitions one clk_bf edge later, so every register that drives a RAM or the handshake changes
only at a clock edge, and clk_half and clk_qtr give no edge after the one at which core_release
falls. The crossing entries name the schemes, and the crossing report gains a Resets section.

**A point committed late when beams were enabled during it.** The minimum dwell was taken from
the beams enabled when the point's own job started. Beams enabled later request their first jobs
ahead of the point's next request, so the commit waited for up to three jobs. The engine now takes
the minimum again when a running beam's request for its next job arrives, tops up the point's
remaining count and sets DWELL_ERR. The specification says which beams N counts.

**The delay RAM's read-after-write assertion fired in shift.** It is now evaluated with scan_en
low only.

**The partition's grid had no Metal5 straps over its logic.** The core grid gains Metal5 straps
of 1.0 µm at the TopMetal1 pitch of 75.6 µm, between the rails and joined to the TopMetal1 straps,
taking 3.3% of Metal5 over the logic. Metal1 and Metal5 both run east to west, so a strap laid on
a rail would be joined to it by via metal along the whole rail, which closes Metal2 to Metal4
there; the rails therefore keep their via stacks to TopMetal1. The floorplan check holds the
grid's layers to the specification.

Tests
-----

Each repair has a test that fails on release 1.5's RTL or layout and passes on release 1.6's.

.. list-table::
   :header-rows: 1

   * - Repair
     - Test
     - Release 1.5
     - Release 1.6
   * - cut write
     - bench run reset_apb, 16 trials
     - ``trial 0: read of ID after a write cut by presetn returned 0x00000140 with PSLVERR 0,
       expected 0x44424603``
     - passes, 13 of 16 next accesses waited for the cut write
   * - resets in step
     - ``make reset-step``, runs rst_n and presetn
     - ``STEP FAIL: rst_n, 220 pin changes off their clock edge``, ``STEP FAIL: presetn, 23 pin
       changes off their clock edge``
     - passes, beam 2's trajectory read back intact after each rst_n
   * - minimum dwell
     - bench run dwell
     - ``beam 0 committed entry 2 at sample 553, 213 after its first point, expected 238``
     - passes, commits at +150, +238, +388, +538, +626, +776 and DWELL_ERR set
   * - assertion in shift
     - ``make reset-step``, run shift
     - ``ram_2p: read and write of word 169 at one edge``, 367 times
     - passes
   * - grid
     - ``make check-floorplan``, rule power grid
     - ``VDD has 0 Metal5 straps clear of the RAMs``
     - passes, 12 VDD and 14 VSS straps clear of the RAMs, 75.6 µm apart across the logic

The shift run forces the delay RAM wrappers' inputs from changing data, because the RTL has no
scan chains; it is no test of the netlist, which carries no assertion.

Layout
------

The partition was laid out with the new grid first, on release 1.5's netlist (synthesis gives
the same 32,445 cells).

.. list-table:: Partition, release 1.5's grid against release 1.6's
   :header-rows: 1

   * - Figure
     - Release 1.5 grid
     - Release 1.6 grid
   * - router's Metal5 capacity
     - 331,513
     - 322,141
   * - overflow at global route, final
     - 0
     - 1 Metal5 edge, inside the derated capacity
   * - setup at global route, 150 / 160 MHz (ns)
     - +0.53 / +0.14
     - +0.63 / +0.22
   * - routed wire length (µm)
     - 1,455,971
     - 1,459,366
   * - router violations at the end
     - 0
     - 0
   * - routed setup, 150 / 160 MHz (ns)
     - +0.523 / +0.146
     - +0.554 / +0.148
   * - routed hold (ns)
     - +0.049
     - +0.061

The first layout of the top with the repaired RTL missed setup at 160 MHz by 0.189 ns on
scan_in[0] to apb_slave's read_data[23] scan input, in func::

    fail setup/func/slow_1p08V_125C: -0.18895 ns (at least 0), scan_in[0] to
    u_apb_slave.read_data[23]$_DFFE_PP_/SCD; 1 of 6760 endpoints miss

The routed shift-hold repair had turned the port buffer into a dlygate4sd1_1, which then drove the
1.1 mm wire to chain 0's first flop with a 1.25 ns edge. The scan inputs' port buffers are now
held at their size in that stage, and the repair places its delay elsewhere; the path then met
setup, and the top's sign-off slack group passed at both grades.

Sign-off
--------

``make signoff`` on a clean checkout of commit 38697e5 (build folder empty) laid out both levels
once and ended in SIGNOFF PASS on all four runs, each in its own folder, in 129 minutes: dbf_part
and dbf_part_160 (29 checks each), then dbf_top and dbf_top_160 (30 checks each). Commit 14f9a8f,
which changes only the routed-layout check's script, was taken into the checkout before the
project's scripts ran, and every one of them passed at both grades. Both levels' pins and outlines
were compared with a layout of release 1.5's commit and are equal. runs/signoff.csv, runs/crossings.rst
and runs/crossings_160.rst are this run's.

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dbf_part_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dbf_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
    dbf_top_160 setup: 0.13415 ns, scan_in[0] to u_apb_slave.read_data[16]$_DFFE_PP_/SCD
    dbf_part_160 setup: 0.17614 ns, rst_n to u_part_ctrl.g_shadow_beam[2].g_shadow_element[0].weight_q[11]/RESET_B
    dbf_top hold: 0.043711 ns, u_steer.g_bank[3].entry[5]/Q to u_steer.g_traj[3].u_ram.u_macro/A_ADDR[5]

.. list-table:: Release 1.5 against release 1.6, each from its release run
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - partition setup, 150 / 160 MHz (ns)
     - +0.287 / +0.081
     - +0.382 / +0.176
   * - top setup, 150 / 160 MHz (ns)
     - +0.367 / +0.061
     - +0.440 / +0.134
   * - hold, partition / top (ns)
     - +0.054 / +0.056
     - +0.064 / +0.044
   * - flat setup at the slow corner, 150 / 160 MHz; flat hold at the fast corner (ns)
     - +0.569 / +0.234; +0.054
     - +0.601 / +0.195; +0.044
   * - static IR drop, partition + top, 150 / 160 MHz
     - 0.31% / 0.33%
     - 0.28% (0.119% + 0.157%) / 0.29% (0.127% + 0.167%)
   * - power, 150 / 160 MHz (mW)
     - 195.67 / 207.90
     - 197.32 / 209.66 (partition 44.95 / 47.75)
   * - cells as placed, partition / top
     - 38,485 / 22,314
     - 38,461 / 22,936
   * - skew at the slow / fast corner, worst (ns)
     - 0.471 / 0.193
     - 0.501 (clk_bf to clk_half) / 0.209
   * - insertion, slow / fast (ns)
     - 3.014 / 1.323
     - 3.110 / 1.364
   * - clk_qtr-to-B_CLK skew at the delay RAMs, slow / fast (ns)
     - +0.340 / not recorded here
     - +0.210 / +0.074
   * - hold buffers, partition / top
     - 0.142% / 1.219%
     - 0.133% / 1.347%
   * - spare reach, partition / top (µm)
     - 132.5 / 133.6
     - 132.4 / 136.6
   * - highest frequency, partition alone / both levels flat (MHz)
     - 165.0 / 166.4
     - 165.9 / 165.4

The top's hold is 12 ps thinner, on the trajectory RAMs' address from the entry registers, and its
share of hold buffers rose with the scan inputs' delay placed away from their port buffers. Power
rose by 1.7 mW at 150 MHz. None of these was split further.

Runs that failed
----------------

- The first layout of the top with the repaired RTL missed setup at 160 MHz on scan_in[0], as
  above, and was mended by the shift-hold stage before any sign-off run.
- The first whole run, at dd1eb91, failed the partition's gatesim at both grades: from one random
  start, beam_sum's lockstep assertion in the top's RTL fired at 3 ns, before the sampled core
  reset had acted. Commit 38697e5 holds the assertion until the core's reset has been seen low,
  and the rerun passed.
- CI on 38697e5 failed the routed-layout check: the reset synchronizers' first stages are bounded
  only by the maximum delay from the reset ports, which the check counted as unconstrained. Commit
  14f9a8f counts an endpoint whose worst path is a path delay as constrained, and the check still
  fails when the ports' maximum delay is taken out. CI on 14f9a8f passed in 21 minutes 5 s, and CI on 14762f3, with the records and the hand-off
  check's expected findings, in 22 minutes 25 s.

Not checked
-----------

- The clear arcs are not timed at sign-off. The crossing report times the reset through them, for
  reference: to the trajectory RAMs and the delay RAMs' write ports the path reads negative setup
  against a clk_half or clk_qtr edge that the stopped phase counter never gives. The delay RAMs'
  read ports on clk_bf are read with inputs that change in the cycle after the core's reset
  asserts. Port B writes nothing (B_WEN is tied low), so only the read data, which the reset
  clears behind, is affected.
- In capture (scan_mode high, scan_en low) the read-after-write assertion is still evaluated,
  because the partition has no scan_mode pin.
- The step check does not watch the delay RAMs' write mask pins (A_BM).
- An APB master whose PSEL falls with presetn, asynchronously, inside a pclk edge's setup window
  can still meet a launch at that edge; the slave samples PSEL like any synchronous input.
- The range and phase checks of a job use the dwell that the job saw, not a dwell raised at the
  next request.
