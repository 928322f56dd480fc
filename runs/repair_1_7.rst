Repairs after release 1.6: the flags of a raised point and the delay RAM assertion in capture
==============================================================================================

Release 1.6 (commit 14f9a8f) is signed off at 150 and 160 MHz. Release 1.7 (commit dbfcf0f)
repairs two rules of release 1.6's function and is signed off again at both grades. The
partition's netlist and layout are release 1.6's, byte for byte, because its only change is in an
assertion. The top is a new layout with the same outline and pins (every pin's layer and place,
compared with a layout of release 1.6's commit). Spare cells, reserved ports, revision ties and ID (0x44424603)
are release 1.6's.

Faults and repairs
------------------

**A raised point set neither RANGE_ERR nor PHASE_ERR over the samples that it added.** Release
1.6 made a point whose dwell is short for the beams enabled at the next request run the minimum
dwell for them, and set DWELL_ERR there. The range and drift flags stayed those of the job, over
the dwell known at the job's start, so a point could run its delay into D_max, or drift past a
sixteenth of a cycle, without the flag that reports it. steer now keeps, for each minimum dwell
that a raise can reach (two to four beams), whether Dend leaves the range, from the element's R
at the range stage (three constant products and comparisons), and whether |R| max times the
carrier ratio exceeds 2^18 over that dwell (a second bit-serial sum beside the drift's, compared
with 2^18 divided by the dwell). Each beam holds these bits from its job's report. The raising
request pulses RANGE_ERR and PHASE_ERR with DWELL_ERR where the raised dwell meets their
condition, or with the job's own flags if the job has not reported yet. The specification takes
the flags over the effective dwell again and says when they are set, and the model follows.

**The delay RAM's read-after-write assertion fired in capture.** It was qualified with scan_en
alone, while in capture the divided clock gates are held open and both ports of each delay RAM
are clocked at every scan_clk edge. The partition has no scan_mode pin, so the assertion reads the
top's pin by hierarchical name where DBF_TOP_SCAN_MODE is defined. The top's design description
lists it among its bench's defines, which the project's simulations of the whole top take, while
the partition's model is compiled without it. The partition's own description is locked and cannot
carry the define, so a partition simulated alone keeps scan_en low as func. The netlists do not
change.

Tests
-----

Each repair has a test that fails on release 1.6's RTL and passes on release 1.7's, and the drift
compare of the raised dwell has a test at its threshold.

.. list-table::
   :header-rows: 1

   * - Repair
     - Test
     - Release 1.6
     - Release 1.7
   * - range over the raised dwell
     - bench run dwell: beam 0 alone, entry 1 of 28 samples with x = 127, R = 16,129 and an
       offset of D_max − 40 R, CTRL = 0xF at s + 140
     - ``STATUS after entry 1 ran the four-beam minimum dwell: read 0x0000100f from 0x00c,
       expected 0x0000110f``
     - passes, commits at +150, +238 and +388, STATUS clear before the enable
   * - drift over the raised dwell
     - bench run dwell: the same with x = 1, R = 1, an offset of 200 samples and ρ = 5000
     - ``read 0x0000100f from 0x00c, expected 0x0001100f``
     - passes
   * - both paths of the report
     - ``make unit-top``: six directed cases in the steering engine's unit bench, three in which
       the job reports before the raising request and three in which the request comes first
     - every seed fails the four crossing cases, for example ``RANGE_ERR case: RANGE_ERR of beam
       0 at none, expected at 16``
     - passes with seeds 1 to 3, the flags at the request on the first path and with the job's
       report on the second
   * - drift compare at its threshold
     - ``make unit-top``: a seventh directed case, every element at x = 127 and rx = 43 (|R| =
       5,461, drift 262,128 over 48 samples), a point of 28 samples raised to 48 after its job
       has reported; DWELL_ERR and no PHASE_ERR required
     - not run on release 1.6's steer, since the case tests the repair's compare; with a compare of
       at least the limit in place of above it in the repaired steer, every seed fails:
       ``threshold case: PHASE_ERR of beam 0 at 8, expected at none``
     - passes with seeds 1 to 3
   * - model
     - ``raised_point_flags_its_dwell_as_run`` in the model's self-checks, the two bench scenarios
     - fails
     - passes, and no case file changes
   * - assertion in capture
     - ``make reset-step``, run capture: beams 0 to 2 running and beam 3 loading, then 500
       scan_clk cycles with scan_mode high and scan_en low
     - ``ram_2p: read and write of word 220 at one edge`` 22 cycles into capture, 18 times
     - passes, 18 reads and writes of one word in phase 3 seen

The bench's twelve runs take 5.1 s together. The threshold case was run against the mutant once,
by hand; that mutant is not part of the mutation runs, and the threshold is tested with the job
reporting before the request only. Without DBF_TOP_SCAN_MODE the capture run fails as on release 1.6, so a simulation of the top that
leaves out the design description's defines still stops there. In capture the partitions take
every other reload word, because they accept words in phases 1 and 3 only, so a beam whose first
point commits in capture can start from D_INT at its reset value of 0, and that is where the run
meets a read and write of one word. Ten runs of 20,000 capture cycles made while the test was
written, each with all four beams running before capture, saw no read and write of one word.

Layout
------

The partition's netlist is release 1.6's, and its layout is release 1.6's byte for byte. The top's
synthesis grows from 16,495 to 17,482 cells (647,994 to 660,962 µm² with its RAMs) with the
raised-dwell logic. Five layouts of the top led to the release, each judged by sign-off's slack
and electrical checks and the project's floorplan and routed-layout checks:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, 150 / 160 MHz (ns)
     - Hold (ns)
     - Result
   * - 1
     - the repaired RTL
     - +0.394 / +0.074
     - +0.039
     - the floorplan check's spare clock rule fails on spare_top_g070_sdfrbpq_1
   * - 2
     - spare flops judged again after detailed placement
     - +0.143 / −0.163
     - +0.059
     - scan_in[0] to u_apb_slave.read_data[2] misses its func budget at 160 MHz
   * - 3
     - the shift-hold ECO at the fast corner alone, scan inputs without input margin
     - +0.366 / +0.060
     - +0.040
     - passes, but the equivalence check of the final netlist is inconclusive
   * - 4
     - the slot fix in steer
     - +0.897 / +0.591
     - −0.003
     - scan_in[1] to spare_top_g092_sdfrbpq_1 misses shift hold at the fast corner
   * - 5 (release)
     - the scan inputs' input margin back
     - +0.595 / +0.289
     - +0.042
     - passes

**Routing.** The top's final global route leaves 248 tracks over the derated capacity on 151
gcell edges, 52 of them over their free tracks, with the tightest area near (4,348.8, 1,483.2) µm
at 115% of what detailed routing can fill and 0.1% of the die above 100%; the partition's leaves
1 track on 1 edge. The detailed router clears both, ending with 0 violations at both levels, and
sign-off's DRC and routing checks pass. The run records of earlier releases give no overflow for
the top, and their logs were not read again.

**Spare flop clocks.** spare_top_g070_sdfrbpq_1 took the pclk tree at global placement, when six
of its eight nearest registers were apb_slave's, but detailed placement moved converter input
registers in, and at the routed layout one of the eight was on pclk and seven on clk_qtr.
Registers moved 5.8 µm at the median and 51 µm at the 99th percentile between the two placements.
After detailed placement the top now judges every spare flop again, as the floorplan check does,
and moves one whose tree clocks fewer than two of its eight nearest registers to the tree of most
of them and into the chain of its nearest register on that tree. In the release layout no flop
moves, because the layout differs from the first one, and the top's chains hold 804, 805, 804 and
805 flops.

**Scan input budgets.** The shift-hold ECO had loaded both corners, and with the flop moved it put
a dlygate4sd3_1 behind scan_in[0]'s port buffer:

::

    fail setup/func/slow_1p08V_125C: -0.16278 ns (at least 0), scan_in[0] to
    u_apb_slave.read_data[2]$_DFFE_PP_/SCD; 1 of 6930 endpoints miss

At the fast corner alone, with the shift constraints, that path held +0.178 ns with the sd3 cell,
+0.054 ns with an sd2 and +0.011 ns with an sd1, and the sd2 met the func budget at 160 MHz with
+0.130 ns. With both corners in one session, clocks behind the root muxes take the slow corner's
latency at the fast one too, so the repair read hold as worse than it is. The stage now loads the
fast corner alone. A layout without the scan inputs' input margin then missed shift hold by
2.7 ps on scan_in[1], because the repair's nominal extraction reads the long input wires slower
than sign-off's fast corner, so the margin stays.

**Equivalence.** The final netlist of layout 3 could not be proved equal to the RTL: the raise's
two-bit slot index could read past the three slots, which the RTL leaves unknown. steer now
compares the index with each slot, and the final netlist of layouts 4 and 5 is proved equal.

Sign-off
--------

The first sign-off of layout 5, at c24d80d, passed every check but two on the top at both grades,
DRC and LVS included:

::

    SIGNOFF FAIL dbf_top (not signed off): 28 passed; failed: macros, levels
    error model/dbf_part: the model cannot be read: %Error: rtl/ram_2p.sv:101:15: Can't find
      definition of scope/variable: 'dbf_top'
    fail dbf_part: build/signoff/dbf_part/report.json says PASS, but changed since: rtl/steer.sv

The macros check compiles the partition's model alone with the top's design defines, where the
assertion's hierarchical name has no top, and the levels check counts the top's RTL among the
partition run's inputs, so partition runs made before the slot fix in steer.sv did not serve.
DBF_TOP_SCAN_MODE moved to the bench's defines (2bdf8f3), and ``make signoff`` then ran whole on
one clean checkout of dbfcf0f (build folder empty), which laid out both levels once and ended in
SIGNOFF PASS on all four runs, each in its own folder, in 274 minutes: dbf_part and dbf_part_160
(29 checks each), then dbf_top and dbf_top_160 (30 checks each). The layout's figures equal those
of layout 5 at c24d80d. A checkout of release 1.6's commit (14f9a8f) laid out on the same machine
through the top's floorplan gives the same partition netlist, DEF and GDS, byte for byte, and the
same top outline and 392 pins, each pin's layers and place compared. The project's scripts then passed at both grades on the same run (flat
timing, skew, windows, crossings, RAM skew, path classes, highest frequency, hold-buffer share,
area, floorplan and route checks, scan shift, four-state reset, reset step check, power breakdown
with its failing cases). runs/signoff.csv, runs/crossings.rst and runs/crossings_160.rst are this
run's.

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dbf_part_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dbf_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
    dbf_top_160 setup: 0.28944 ns, scan_in[0] to u_apb_slave.read_data[14]$_DFFE_PP_/SCD
    dbf_part_160 recovery: 0.17614 ns, rst_n to u_part_ctrl.g_shadow_beam[2].g_shadow_element[0].weight_q[11]$_DFF_PN0_/RESET_B
    dbf_top hold: 0.04201 ns (shift, fast), scan_in[1] to spare_top_g092_sdfrbpq_1/SCD

Each top's DRC took about three hours of the run (one thread for each deck). ``make handoff`` on
the same build, with these crossing reports, collected both levels and passed all 72 checks of
its SDC (two levels, three SDC files, three corners, four checks each).

.. list-table:: Release 1.6 against release 1.7, each from its release run
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - partition setup, 150 / 160 MHz (ns)
     - +0.382 / +0.176
     - +0.382 / +0.176 (the same layout)
   * - top setup, 150 / 160 MHz (ns)
     - +0.440 / +0.134
     - +0.595 / +0.289
   * - hold, partition / top (ns)
     - +0.064 / +0.044
     - +0.064 / +0.042
   * - flat setup at the slow corner, 150 / 160 MHz; flat hold at the fast corner, func / shift (ns)
     - +0.601 / +0.195; +0.044 / +0.044
     - +0.621 / +0.215; +0.051 / +0.013
   * - static IR drop, partition + top, 150 / 160 MHz
     - 0.28% (0.119% + 0.157%) / 0.29% (0.127% + 0.167%)
     - 0.26% (0.119% + 0.142%) / 0.28% (0.127% + 0.152%)
   * - power, 150 / 160 MHz (mW)
     - 197.32 / 209.66
     - 197.89 / 210.26
   * - top cells, synthesized / as placed
     - 16,495 / 22,936
     - 17,482 / 23,973
   * - skew at the slow / fast corner, worst (ns)
     - 0.501 (clk_bf to clk_half) / 0.209
     - 0.559 (clk_bf) / 0.206
   * - clk_qtr-to-B_CLK skew at the delay RAMs, slow / fast (ns)
     - +0.210 / +0.074
     - +0.336 / +0.108
   * - hold buffers, partition / top
     - 0.133% / 1.347%
     - 0.133% / 1.011%
   * - spare reach, partition / top (µm)
     - 132.4 / 136.6
     - 132.4 / 131.4
   * - highest frequency, partition alone / both levels flat (MHz)
     - 165.9 / 165.4
     - 165.9 / 165.9

.. image:: pictures/dbf_top_1_7.png
   :width: 480

Not run or not checked: a simulation of the top in capture without DBF_TOP_SCAN_MODE, which fails
as release 1.6 did, and the threshold case with the request before the job's report.
