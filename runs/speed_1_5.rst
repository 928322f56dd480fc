Release 1.5: a 160 MHz speed grade
===================================

Release 1.4 (commit 52d4f5c) is signed off at 150 MHz. Release 1.5 is one new layout of both
levels that is signed off at two speed grades: the 150 MHz grade as before, and a 160 MHz grade
with clk_bf at 6.25 ns, clk_half at 12.5 ns and clk_qtr at 25 ns (specification, Speed grades).
The sign-off levels of the new grade are dbf_part_160 and dbf_top_160.

Constraints of both grades
--------------------------

constraints/generate.py writes both grades' constraints from one source: the periods, the setup
uncertainty (3% of each period) and every figure that follows from the period are set there, and
the SDC text stands in templates arranged by clock and interface (constraints/src). It writes the
func SDC of each level at each grade, the shift SDC that both grades share, and for each sign-off
configuration a file with its modes, its power workload and its port budgets. The 150 MHz SDC
keeps every command of release 1.4; only comments changed. The outside blocks' budgets do not
scale (converter 1.5 to 10.5 ns at the pin, framer 6.7 ns, APB 9 ns), and the partition's budgets
are derived again from the top's with the method of the 150 MHz grade: the reload bus gets half
the clk_bf period rounded down to 0.1 ns (3.1 ns), and the element inputs and partial-beam outputs
keep the 4.0 ns of the top's route, which does not scale. ``make constraints-check`` fails when a
written file is stale, and CI sees it fail on a changed SDC and on an unknown figure.

Each grade's configuration includes its locked limits, a file that both grades share
(signoff/dbf_part_common.toml, signoff/dbf_top_common.toml) and its generated file, so the two
grades match in design, files, macros, allows, crossings, inserted ports and extra bench by
construction. Each top names its own grade's partition run as the macro's report (design review
G1), and the 160 MHz configurations run the power workload at ``+period_ns=6.25`` (G2).

Baseline: release 1.4 at 160 MHz
--------------------------------

Release 1.4's routed layout (the release 1.4 run's build) was timed with the 160 MHz constraints
in three ways: sign-off's timing group at each level (``signoff run --only timing`` with its own
--out), flat timing of both levels (``make sta-flat`` with the 160 MHz top SDC), and the path
classes of scripts/sta/path_classes.py, for the partition alone with its own constraints and for
both levels flat, on the parasitics that release 1.4's sign-off extracted.

Sign-off's timing group fails at both levels::

    dbf_part_160  FAIL slack  setup/func/slow: -0.16726 ns, g_element[0].u_farrow.y6[14]$_DFF_PN0_/Q
                  to g_element[0].u_cweight.product_qi[21]$_DFF_PN0_/D; 5 of 10422 endpoints miss,
                  by 0.4192 ns in all (hold +0.068 ns)
    dbf_top_160   FAIL slack  min_period/func/slow: -0.26684 ns, u_part0/clk_bf; 4 of 4 endpoints
                  miss (the partition view's minimum period of 6.517 ns); setup +0.227 ns,
                  scan_in[0] to u_apb_slave.read_data[20]$_DFFE_PP_/SCD; hold +0.021 ns

Flat timing, slow corner, func: setup -0.167 ns, TNS -1.676 ns, 20 endpoints (the same five in
each partition); hold at the fast corner +0.024 ns; shift +7.105 ns setup and +0.023 ns hold.

.. list-table:: Path classes of release 1.4 at 160 MHz: setup at the slow corner, hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - Scope
     - Setup WNS at 150 MHz
     - Violating endpoints
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - delay RAM read into B_DOUT registers
     - partition
     - +0.572
     - 0
     - +0.166
     - 0
     - (no hold path)
   * - Farrow
     - partition
     - +0.426
     - 0
     - +0.020
     - 0
     - +0.103
   * - complex weight
     - partition
     - +0.238
     - 5 (20 flat)
     - -0.168
     - -0.420 (-1.676 flat)
     - +0.097
   * - element sum
     - partition
     - over +1
     - 0
     - +0.931
     - 0
     - +0.138
   * - partition ports (alone, against the budgets)
     - partition
     - +0.339
     - 0
     - +0.133 (rst_n recovery)
     - 0
     - +0.105
   * - partition ports (flat, top to partition)
     - flat
     - over +1
     - 0
     - +0.964
     - 0
     - +0.190
   * - beam_sum and beam_out
     - flat
     - over +1
     - 0
     - +0.856
     - 0
     - +0.152
   * - regs and steer
     - flat
     - over +1
     - 0
     - +0.835
     - 0
     - +0.068
   * - related-clock crossings
     - flat
     - over +1
     - 0
     - over +1 (+0.210 alone, elem_valid to a bank gate)
     - 0
     - +0.024
   * - pclk crossings
     - flat
     - +0.660
     - 0
     - +0.354
     - 0
     - (bounded, no hold check)
   * - scan shift
     - flat
     - over +1
     - 0
     - +7.105
     - 0
     - +0.023
   * - other (part_ctrl, delay_acc, window_reader, cnv_in, clk_rst)
     - flat
     - +0.813
     - 0
     - +0.407
     - 0
     - +0.062

Hold is the same at both grades, since hold checks the same edge and the edges keep their ratios.
The highest clk_bf frequency at which release 1.4 closes setup at the slow corner is 155.8 MHz
(6.419 ns), for the partition alone and flat alike, set by the complex-weight path above
(scripts/sta/fmax.py).

Clock skew at the delay RAMs (G4)
---------------------------------

scripts/sta/ram_skew.py (``make sta-ram-skew``) takes, at each of the twelve delay RAMs, the
clk_bf latency at B_CLK, the latest clk_qtr latency at the registers whose paths reach B_ADDR (the
write index of part_write), and the clk_bf latency at the registers that take B_DOUT. On release
1.4's layout, with sign-off's extraction:

.. list-table:: clk_qtr-to-B_CLK skew at the delay RAMs of release 1.4 (ns, positive: B_CLK ahead)
   :header-rows: 1

   * - Grade
     - Corner
     - Worst skew (RAM)
     - Least skew
     - B_CLK lead over its B_DOUT registers
     - Lead left under the 0.6 ns cap
   * - 150 MHz
     - slow
     - +0.288 (u_part3, element 0)
     - +0.130
     - +0.090 to +0.186
     - +0.312
   * - 150 MHz
     - fast
     - +0.121 (u_part3, element 0)
     - +0.066
     - +0.040 to +0.076
     - +0.479
   * - 160 MHz
     - slow
     - +0.288
     - +0.130
     - +0.090 to +0.186
     - +0.312
   * - 160 MHz
     - fast
     - +0.121
     - +0.066
     - +0.040 to +0.076
     - +0.479

The latencies do not depend on the period, so both grades read the same. Release 1.0's 0.593 ns in
u_part1 is gone since the partition's tree balances clk_qtr against clk_bf (PART_CTS_BALANCE):
u_part1 now reads +0.204 ns. The cap would allow up to 0.31 ns more lead at the worst RAM, but the
RAM read class has +0.166 ns at 160 MHz without it, so no lead was added, and the read closes by
placement alone (G5: no lead is counted).

Causes and fixes, class by class
--------------------------------

Only the complex-weight class failed. Its worst path runs from Farrow's output register y6 into
the partial-product tree of cweight's multiplier:

::

    release 1.4, 160 MHz constraints, slow corner
      y6[14]/Q (sdfrbpq_2)          0.52   1.80
      _30469_/Y (nand2_1, fanout 6, 0.07 pF, slew 0.68)   0.68   3.18
      _31138_/Y (inv_1, fanout 7, slew 0.39)              0.57   3.74
      ... 19 cells of the adder tree ...                         7.08   arrival, required 6.92

Two weak cells that drive one signal of the partial products to six and seven loads take 1.25 ns,
with a 0.68 ns transition. Synthesis and the flow's repair had sized them for 6.666 ns, where the
path met with +0.238 ns, and nothing asked for more. The cause is therefore the target, not the
structure: the same RTL, synthesized and laid out against the 160 MHz constraints, drives that
signal through an or2_1 and two inv_1 at 0.18 to 0.22 ns transition (0.94 ns for the three),
and the path arrives at 6.53 ns:

::

    release 1.5, 160 MHz constraints, slow corner (sign-off's extraction)
      y6[14]/Q (sdfrbpq_1)          0.44   1.73
      _31349_/X (or2_1, fanout 7)   0.37   3.04
      _31351_/Y, _31350_/Y (inv_1, fanout 6 and 7)   0.27, 0.30   3.61
      ... 19 cells ...                                            6.53   arrival, required 6.97, +0.45

The means were taken in the plan's order and stopped at the second. Placement by query was not
needed: the RAM read class had +0.166 ns at 160 MHz on release 1.4 and +0.275 ns on the new
layout, the Farrow and complex-weight stage registers close with the repair, and the partition's
port registers meet their budgets. The flow's repair was given the 160 MHz constraints and no
setting changed. The clock tree got no RAM lead (above), and no synthesis setting or arithmetic
structure changed. No RTL changed.

The layout was judged at each stage in the flow's own reports before routing:

.. list-table:: Worst setup and hold slack in the flow's stages at 160 MHz (ns)
   :header-rows: 1

   * - Level
     - Detailed placement
     - Clock tree
     - Global route
     - Routed (flow's extraction)
   * - dbf_part, release 1.5
     - +0.19
     - +0.24 / +0.10
     - +0.14 / +0.10
     - +0.211 / +0.071
   * - dbf_top, release 1.5
     - +1.31
     - +0.86 / +0.06
     - +0.87 / -0.04
     - +1.081 / -0.002, then the routed hold repair
   * - dbf_part, release 1.4 (150 MHz constraints)
     - +0.59
     - +0.49 / +0.10
     - +0.46 / +0.10
     - +0.328 / +0.085

.. list-table:: Path classes of release 1.5 (the release run's layout), setup at the slow corner, hold at the fast corner (ns)
   :header-rows: 1

   * - Class
     - Scope
     - Setup WNS, 150 MHz
     - Setup WNS, 160 MHz
     - Hold WNS
     - Before (release 1.4 at 160 MHz)
   * - delay RAM read
     - partition
     - +0.681
     - +0.275
     - (no hold path)
     - +0.166
   * - Farrow
     - partition
     - +0.643
     - +0.237
     - +0.116
     - +0.020
   * - complex weight
     - partition
     - +0.640
     - +0.234
     - +0.091
     - -0.168, 5 endpoints, TNS -0.420
   * - element sum
     - partition
     - over +1
     - +0.997
     - +0.146
     - +0.931
   * - partition ports (alone)
     - partition
     - +0.286
     - +0.080 (rst_n recovery)
     - +0.114
     - +0.133
   * - partition ports (flat)
     - flat
     - over +1
     - over +1
     - +0.162
     - +0.964
   * - beam_sum and beam_out
     - flat
     - over +1
     - over +1
     - +0.150
     - +0.856
   * - regs and steer
     - flat
     - over +1
     - +0.856
     - +0.058
     - +0.835
   * - related-clock crossings
     - flat
     - over +1
     - over +1 (+0.241 alone)
     - +0.075
     - over +1
   * - pclk crossings
     - flat
     - +0.569
     - +0.263
     - (no hold check)
     - +0.354
   * - scan shift
     - flat
     - over +1
     - over +1
     - +0.031
     - over +1
   * - other
     - flat
     - +0.934
     - +0.528
     - +0.054
     - +0.407

Every class closes at 160 MHz with no violating endpoint. The thinnest is the partition's rst_n
recovery against the reload budget (+0.080 ns), a port whose budget follows the period; flat,
where rst_n comes from the top's core_release register, it has more than 1 ns.

Highest frequency
-----------------

scripts/sta/fmax.py bisects the clk_bf period to 5 ps, with every figure of the constraints derived
as for a grade, on sign-off's extraction of the slow corner:

.. list-table:: Highest clk_bf frequency that closes setup at the slow corner
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
     - Path that sets it in release 1.5
   * - dbf_part, alone with its port budgets
     - 155.8 MHz (6.419 ns)
     - 165.0 MHz (6.060 ns)
     - rst_n to u_window_reader.g_bank[2].window_bank[183] RESET_B (recovery), since the
       reload budget grows with the period
   * - dbf_top, both levels flat
     - 155.8 MHz (6.419 ns)
     - 166.4 MHz (6.010 ns)
     - u_part1 g_element[2].u_farrow.y6[13] to g_element[2].u_cweight.product_qq[21]

At the top's own sign-off the partition is its Liberty view, whose minimum period at clk_bf is
6.104 ns at the slow corner (min_period slack +0.146 ns at 6.25 ns), so the top as signed off is
bounded at 163.8 MHz by the partition's view; flat timing, which sees the paths themselves, gives
166.4 MHz.

Release run
-----------

``make signoff`` on a clean checkout of commit 0c04613 laid out both levels once with the 160 MHz
constraints (the same layout, byte for byte in the DEF, as the first 160 MHz layout of commit
039d77d) and gave SIGNOFF PASS on all four runs, each in its own folder. The two grades of each
level ran side by side at seven threads each; the whole run took 154 minutes. Every project script
then passed at both grades.

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=44.672 period_ns=6.666 setup_slack_ns=0.28682 hold_slack_ns=0.054454
    SIGNOFF PASS dbf_part_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=47.462 period_ns=6.25 setup_slack_ns=0.080815 hold_slack_ns=0.054454
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      levels dbf_part: build/signoff/dbf_part/report.json says PASS
      goal power_mw: 195.67 (at most 220.8)
    SIGNOFF PASS dbf_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
      levels dbf_part: build/signoff/dbf_part_160/report.json says PASS
      power: each dbf_part counts with the 47.46 mW of its own run

The worst setup figure of each run is the worst of setup and recovery: at 150 MHz the partition's
is rst_n's recovery (+0.287 ns; setup alone +0.641 ns), at 160 MHz the same path (+0.081 ns; setup
alone +0.235 ns). The top's is scan_in[0] to u_apb_slave.read_data's scan input in func, bounded
by one clk_bf period (+0.367 and +0.061 ns). At the top the partition's view gives clk_bf a
minimum period of 6.104 ns, +0.562 and +0.146 ns of slack.

.. list-table:: Cost against release 1.4 (release runs of both; the 160 MHz column of release 1.4 is its baseline above)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cells as placed, partition / top
     - 38,738 / 22,514
     - 38,485 / 22,314
   * - synthesized cells, partition / top (sign-off's synth_cells)
     - 32,709 / 16,011
     - 32,936 / 16,029
   * - synthesized cell area, partition, RAMs aside
     - 508,503 µm²
     - 511,417 µm² (budget 526,600)
   * - placed cell area, partition / top
     - 649,504 / 387,783 µm²
     - 646,242 / 387,030 µm²
   * - partition utilization, at the floorplan / as placed
     - 60.63% / 71.34%
     - 60.85% / 71.09%
   * - partition setup at 150 MHz, WNS / TNS
     - +0.239 ns / 0
     - +0.287 ns / 0
   * - partition setup at 160 MHz, WNS / TNS
     - -0.167 ns / -0.419 ns (5 endpoints)
     - +0.081 ns / 0
   * - top setup at 150 MHz, WNS / TNS
     - +0.533 ns / 0
     - +0.367 ns / 0
   * - top setup at 160 MHz, WNS / TNS
     - +0.227 ns, but min_period -0.267 ns at each partition
     - +0.061 ns / 0, min_period +0.146 ns
   * - flat setup, func, slow corner, 150 / 160 MHz
     - +0.239 / -0.167 ns
     - +0.569 / +0.234 ns
   * - hold, fast corner, partition / top (both grades)
     - +0.068 / +0.021 ns
     - +0.054 / +0.056 ns
   * - flat hold, fast corner, func / shift
     - +0.024 / +0.023 ns
     - +0.054 / +0.031 ns
   * - skew, flat, slow / fast (largest within a clock or between clk_bf and a divided clock)
     - 0.452 / 0.203 ns
     - 0.471 / 0.193 ns
   * - insertion, flat, slow / fast
     - 3.015 / 1.278 ns
     - 3.014 / 1.323 ns
   * - hold-buffer share, partition / top
     - 0.136% / 1.543%
     - 0.142% / 1.219%
   * - static IR drop at 150 MHz, partition + top
     - 0.162% + 0.187% = 0.35%
     - 0.140% + 0.169% = 0.31%
   * - static IR drop at 160 MHz, partition + top
     - not measured
     - 0.149% + 0.180% = 0.33%
   * - power at 150 MHz, partition / block
     - 45.64 / 199.51 mW
     - 44.67 / 195.67 mW
   * - power at 160 MHz, partition / block
     - not measured
     - 47.46 / 207.90 mW
   * - scan chains
     - 4 x 772 at the top, 4 x 1,275 in each partition
     - the same
   * - spare reach, partition / top
     - 132.3 / 136.9 µm
     - 132.5 / 133.6 µm
   * - highest clk_bf frequency, partition alone / flat
     - 155.8 / 155.8 MHz
     - 165.0 / 166.4 MHz

Power at 160 MHz rests on the same workload run at 6.25 ns (``+period_ns=6.25``), which ends
earlier in time (the power check's window is 100,184 ns against 106,064 ns at 150 MHz), with
sign-off's typical-corner extraction and each partition counted at its own 160 MHz run. Power at
150 MHz fell by 3.8 mW although the layout was made for 160 MHz; the partition's clock tree and
cells differ between the two layouts, and the record does not split that difference further.

Both grades' project scripts on the release run: flat timing (150 MHz: func +0.569 / +0.216 ns
slow and +2.089 / +0.054 ns fast, setup / hold; 160 MHz: +0.234 / +0.216 and +1.931 / +0.054 ns;
shift +7.044 / +0.145 and +8.161 / +0.031 ns at both), skew and insertion (the same at both),
the framer window (150 MHz: settles 10.210 ns before beam_clk, changes 2.125 ns after it, slow;
160 MHz: 9.586 and 1.917 ns), the converter window (accepted from -1.268 to +23.848 ns at 150 MHz
and to +22.184 ns at 160 MHz, slow), the crossing report (runs/crossings.rst, runs/crossings_160.rst),
the skew at the delay RAMs (worst clk_qtr-to-B_CLK skew +0.340 ns slow and +0.122 ns fast on the
new layout, with B_CLK 0.18 to 0.23 ns ahead of its B_DOUT registers as the tree builder left it,
within the cap at every RAM), the hold-buffer share, the area script (6.898 mm² L, 60.85% at the
floorplan), the floorplan check with the spare rules, scan shift through all 20 chains, the
four-state reset check and the power breakdown (44.672 and 195.668 mW, sign-off's figures).

Hand-off
--------

``make handoff`` on the release run's build, at commit 49a81c3 (whose later commits add the 160 MHz
crossing report to the set and documents only), wrote both levels' views, SPEF of each corner,
the func SDC of each grade and the shift SDC, and both crossing reports. Each SDC, read in a fresh
session at each corner, passed all 72 checks (load, read, check_setup, same).

CI
--

CI on a clean clone of commit 1fbbce3 with an empty HOME (``.ci/run``) passed in 18 minutes 31
seconds. It lays out both levels with the 160 MHz constraints and runs the early check of all
four configurations, the constraints check with its two failing cases and the synthesis budget's
failing case.

Runs that failed
----------------

* Release 1.4's layout at 160 MHz, sign-off's timing group: dbf_part_160 FAIL (slack, the complex
  weight class), dbf_top_160 FAIL (min_period of the partition's view). This is the baseline.
* The first ``scripts/sta/ram_skew.py`` read a register's data pin instead of its clock pin and
  gave skews of 2.5 ns; it now takes each register's clock pin from the timer's list of register
  clock pins.
* No layout or sign-off run of release 1.5 failed.
* CI on a clean clone of commit 5ab09d3 failed at its scan case ``scan_hold.edit`` (19 minutes, every
  other step passed): the case holds the scan enable of flop 500 of the partition's chain 0 low and
  expects the chain to break, but in release 1.5's netlist that flop
  (g_element[2].u_farrow.g_part[1].k1_term2[5]) takes the same net, k1_h2[5], on D and on its scan
  input, so a held enable there changes nothing that any shift can see, and the chain passed.
  The fault was no fault on this netlist, not a miss of the script. The script now refuses a held
  enable on such a flop with that reason (it does on flop 500), and the case holds flop 501,
  where it fails as it should; every other scan case still fails with its own fault.

Pictures
--------

.. image:: pictures/dbf_part_1_5.png
   :width: 480

.. image:: pictures/dbf_top_1_5.png
   :width: 480

The partition (above) and the top, from the release run's routed DEF (``make pictures``).
