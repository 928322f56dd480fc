Benchwork-DBF verification plan
===============================

Benchwork-DBF is verified against the specification and the interface specification at three
levels. A bit-exact reference model computes every beam sample from the configuration and the
element samples. A self-checking testbench drives ``dbf_top``, with its four partitions in
place, at its ports only and compares the beam outputs with the model's samples. Sign-off and
the project's own scripts then check the netlists and the layouts. The model and the testbench
are written from the documents alone, apart from the RTL, so that a misreading of the
specification shows as a mismatch rather than being copied into both.

At the time of writing none of the model, the cases, the testbench or the scripts below has been
run. The design description lists the twelve bench runs, and the sign-off limits of both levels
are fixed. The status columns say where each part stands.

Reference model
---------------

``model/dbf_model.py`` is a Python library in exact integer arithmetic. It works one sample at a
time and has no notion of a clock cycle. For each configuration it runs the steering engine
(geo, Draw, the clamp, R, Dend, the carrier phase with its own COS and SIN tables, the weights
and the flags), the point sequence with the effective dwell and MIN_DWELL, and for every sample
the delay RAM of 512 samples with its fill count, the D step, the taps, the Farrow filter, the
complex weight, the partial beams and the beam sum. Jumps mute their element for the point's
first sample and the two after it, inactive beams add zero, and a period without a sample
produces nothing and counts no dwell.

The model leaves out the APB handshake, the resets, clock gating and the cycle timing of the
ports. The testbench checks those against the edge numbers of the interface specification.

``model/test_model.py`` checks the model itself. It runs with plain Python, prints a closing
line with the number of checks passed and failed, and exits with 1 on any failure.

.. list-table:: Model self-checks
   :header-rows: 1
   :widths: 25 55 10 10

   * - Check
     - Pass condition
     - Review row
     - Status
   * - Farrow at integer delays
     - y6 = 6 · x[m] at every tap set when frac(D) = 0
     - R9
     - not run yet
   * - interpolation error
     - for a tone at a quarter of the sample rate, swept over frac(D), the window x[m−2] to
       x[m+1] has a lower error than the off-centre window x[m−1] to x[m+2]
     - R9
     - not run yet
   * - steered plane wave
     - a plane wave with its carrier phase across the elements sums coherently only when the
       weights carry the carrier phase, and loses gain without it
     - R13
     - not run yet
   * - delay saturation
     - D stays at D_min and D_max when driven past them, and RANGE_ERR is set
     - R12
     - not run yet
   * - fill count
     - after reset every tap older than the fill count reads as zero
     - R6
     - not run yet
   * - cases up to date
     - the generator run into a temporary folder gives files equal to those in
       ``tests/cases/``
     -
     - not run yet

Case files
----------

``model/gen_cases.py`` writes the cases that the testbench replays into ``tests/cases/``, three
files for each case. It uses fixed seeds, so a second run gives the same files, and the files
must not be edited by hand. No case is taken from outside the project, so ``tests/fixtures/``
holds nothing.

.. list-table:: Case file formats
   :header-rows: 1
   :widths: 15 85

   * - File
     - Content, one line each, in ``$readmemh`` form
   * - NAME.cfg
     - 32 hex digits: op[127:120], line[119:96], byte address[95:64] (bits 11:0 used),
       data[63:32], mask[31:0]
   * - NAME.in
     - 65 hex digits for one sample period: cnv_valid, then 64 digits of element data, element g
       in bits 16g + 15 to 16g and the digits above element 4E − 1 zero
   * - NAME.exp
     - 32 hex digits for one valid sample: beam 3, beam 2, beam 1 and beam 0, each as
       {Q[15:0], I[15:0]}

.. list-table:: Configuration operations
   :header-rows: 1
   :widths: 10 90

   * - op
     - Action
   * - 00
     - end of the list
   * - 01
     - APB write of data to the address before the stream starts
   * - 02
     - after the stream has ended and the pipeline has drained, APB read of the address,
       passed when (read & mask) = (data & mask)
   * - 03
     - APB write started when the stream reaches the given line of NAME.in

The testbench applies every op 01 write, then waits at least 600 clk_bf cycles with cnv_valid
low, so that every first reload job has ended, and then streams NAME.in at one line per sample
period. An op 03 write is placed only inside a run of at least 160 periods without a sample,
which leaves time for the write and the reload jobs that follow it. Line s of NAME.exp is the
sample of index s, counted from the first valid sample after reset. A beam enabled by op 01
therefore starts its first point at s = 0.

.. list-table:: Cases
   :header-rows: 1
   :widths: 12 88

   * - Case
     - Content
   * - workload
     - all four beams enabled, each through at least four points with different slopes, rates
       and tapers, a nonzero carrier ratio, dwells at the minimum and above, a random signal
       and no gaps
   * - gaps
     - cnv_valid gaps of 1 to 6 periods at rates up to 0.75 sample per sample
   * - jumps
     - delay changes of many samples between points, and of exactly 1 and 2 samples
   * - range
     - points that drive D past D_max and below D_min
   * - dwell
     - four beams with dwells below the minimum
   * - enable
     - beams enabled and disabled by op 03 writes inside gaps
   * - phase
     - a plane wave with carrier phase across the elements, with beams steered onto and off
       its direction, and one point whose rate sets PHASE_ERR
   * - short
     - about 300 samples, replayed after the resets

A case holds at most about 1,500 sample lines, so that all runs together stay inside the bench's
time limit.

Testbench
---------

``tb/tb_dbf.sv`` (module ``tb_dbf``) holds the design once, as ``dut``, and touches only its
ports. clk_bf runs at the period that sign-off appends as ``+period_ns``. pclk runs at 20 ns
with a phase offset that is not a multiple of the clk_bf period, and scan_clk is not toggled,
with scan_mode and scan_en held at 0. The testbench contains:

* a converter model that reads NAME.in and launches cnv_data and cnv_valid a short time after
  each rising edge of cnv_clk,
* a framer model that samples beam_data, beam_index and beam_valid shortly before each rising
  edge of beam_clk, pairs the words with beam_index 0 and 2 of one sample, and compares every
  valid sample with NAME.exp in order, reporting the first mismatches with their sample index,
* an APB master that applies NAME.cfg and the accesses of the reset runs,
* a watchdog that ends a run that stops making progress.

Its assertions hold in every run. cnv_clk and beam_clk stay low while rst_n is low. beam_valid,
beam_index, pready, pslverr, cnv_clk and beam_clk are never unknown after reset. PREADY is high
only in the access phase, and PSLVERR only together with PREADY. A run ends with the line
``BENCH PASS``, or with ``BENCH FAIL`` and the reason.

Sign-off builds the testbench in Verilator and runs it from the project's root once for each
run of the design description. It allows twelve runs, which must take less than 40 seconds
together, and forbids file writes, DPI and parameter overrides. ``tb/run_bench.sh`` runs the
same list in Verilator and exits with 1 when any run fails. A variant that runs the list in the
simulator, for its four-state checks, is kept in ``tools/``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 11 37 37 15

   * - Run
     - Drives
     - Checks and figure
     - Status
   * - workload
     - case workload, streamed without gaps
     - every beam sample against the model, and the throughput in steady state, printed as
       ``FIGURE beam_samples_per_kcycle N`` (beam samples per 1,000 clk_half cycles, at least
       2,000). Sign-off takes the activity for power from this run.
     - not run yet
   * - latency
     - a configuration built by the testbench: every beam at a constant delay of D_min + 0.5
       sample, zero slopes and rates, gain and taper near 1.0, and one impulse
     - cycles from the clk_qtr edge that captures the impulse to the clk_half edge that
       launches the first beam sample it changes, for the worst beam, printed as
       ``FIGURE latency_cycles N``. The run fails unless N is 32.
     - not run yet
   * - reset_core
     - rst_n alone for 80 ns in mid-traffic and in the middle of an APB access, an access in
       the first cycle after it ends, then case short after a new configuration
     - beam outputs low and cnv_clk and beam_clk stopped during the reset, PSLVERR while the
       core is in reset, the first access as the interface specification gives it, case short
       against the model
     - not run yet
   * - reset_apb
     - presetn alone for 80 ns in mid-traffic and in the middle of an APB access, an access in
       the first cycle after it ends
     - beam outputs still equal to the case, the interrupted write done in the core with the
       master's address and data, the first access served normally
     - not run yet
   * - reset_both
     - both resets together for 80 ns, and a reset in each pclk cycle of an APB transfer, each
       followed by an access in the first cycle after it ends
     - PSLVERR and the register contents as the interface specification gives them
     - not run yet
   * - gaps
     - case gaps
     - outputs against the model, beam_valid low with zero data in each period without a
       sample, D unchanged across a gap
     - not run yet
   * - jumps
     - case jumps
     - outputs against the model, the muted samples after each jump, no mute for a change of
       one sample
     - not run yet
   * - range
     - case range
     - saturated outputs against the model, RANGE_ERR of each beam
     - not run yet
   * - dwell
     - case dwell
     - DWELL_ERR, START_SAMPLE and POINT, outputs against the model, which places every commit
     - not run yet
   * - enable
     - case enable
     - zero from a beam while it is inactive, restart at entry 0, START_SAMPLE and RUNNING
     - not run yet
   * - regs
     - accesses to every register of the map
     - ID, CTRL, CARRIER_RATIO, STATUS with write-one-to-clear, the calibration registers,
       trajectory writes and reads with staging and auto-increment, zero and no PSLVERR from
       unmapped addresses
     - not run yet
   * - phase
     - case phase, and rst_n asserted once in each of the four phases of the sample period
     - outputs and PHASE_ERR against the model, cnv_clk and beam_clk stopped during each reset
       and restarting at phase 0
     - not run yet

The latency run uses D_min + 0.5 rather than D_min because at D = 2.0 the cubic reduces to
y6 = 6 · x[m] and the newest tap has no weight. Both delays use the same taps, so the count is
the latency at D_min. The workload figure is checked by sign-off at the top level against the
goal of 2,000, and the latency figure against the limit of 40 cycles.

The reset runs together cover each reset alone and both together, at the minimum length of the
specification, in mid-traffic, in each pclk cycle of an APB transfer and in each phase of the
sample period, which is each cycle of a transfer between the core clocks. On RTL they start from
the simulator's initial state. The random start state comes from sign-off's gate-level runs,
which repeat every run from three random states and from all ones.

RTL assertions
--------------

``ram_2p`` holds an immediate assertion, evaluated at every clk_bf edge, that port B does not
read the word that port A writes at the same edge. Every delay RAM is an instance of
``ram_2p``, so the read-after-write rule is checked at all 16 RAMs in every bench run, and a
violation fails the run. Netlists carry no assertion, so in the gate-level runs the rule rests
on the proof that the netlist equals the RTL. Sign-off also draws its mutants without
assertions, so a mutant is caught only by its effect on the outputs.

Sign-off measures
-----------------

The functional checks of sign-off run on these benches at both levels. The partition is tested
where it stands in the top's testbench, and its own run uses the workload for power.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Check
     - Measure
     - Runs in
   * - bench
     - every run passes on the RTL
     - CI, every landing
   * - mutants
     - the runs catch 26 of 30 mutants drawn over all modules and 14 of 20 in control logic
     - CI, from the first landing whose testbench passes
   * - coverage
     - the runs together reach 90% of the RTL's lines and of its branches
     - CI, from RTL freeze
   * - gate-level runs
     - every run passes on the synthesized and on the final netlist, from three random
       starts and from all ones
     - make signoff
   * - goals
     - beam_samples_per_kcycle at least 2,000 and latency_cycles at most 40, at the top
     - make signoff

A surviving mutant is answered with a better test, not with an exclusion. Whatever is not met
yet stands in ``tb/pending`` or ``signoff/pending`` with its figure. Equivalence of the final
netlist with the synthesized one and with the RTL is part of sign-off as well.

Simulations still to be written
-------------------------------

Two simulations that sign-off does not run are the project's own. Neither exists yet.

The scan shift simulation runs the final netlist, with its chains stitched, in shift mode
(scan_mode and scan_en high, scan_clk at 40 ns) with the kit's cell models. It shifts a
different pattern into each of the 20 chains at once and passes when every pattern leaves its
own chain's scan_out unchanged after as many cycles as that chain has registers. A chain that is
broken, crossed with another or of the wrong length fails it. It needs the stitched netlist,
which the layout flow does not produce yet.

The four-state reset simulation runs the RTL and the synthesized netlist in the simulator from
a start in which every register is unknown, with clk_bf and pclk running and both resets held
low for 80 ns. From the end of the reset on, and through some periods of traffic, it fails when
a control output (beam_valid, beam_index, pready, pslverr, cnv_clk or beam_clk) is unknown.

Physical scripts
----------------

These scripts measure what the targets ask for and sign-off does not. Each exits with a failure
when its limit is missed or when it cannot read its inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 52 18 14

   * - Script
     - Measure and limit
     - Runs in
     - Status
   * - flat timing
     - the final netlists and parasitics of both levels linked flat, timed in func and shift
       at the slow and the fast corner, with no negative setup or hold slack
     - make signoff
     - not written
   * - skew
     - measured flat at every corner: skew within each functional clock, and between clk_bf
       and each divided clock at every register and macro where they meet, at most 0.6 ns.
       Insertion of clk_bf, clk_half and clk_qtr at most 5.1 ns. Port arrival of cnv_clk and
       beam_clk between the mean clock arrival at cnv_in or beam_out and 2.0 ns after it.
     - make signoff
     - not written
   * - hold-buffer share
     - area of the cells added by hold repair, under 2% of the cell area of each level
     - make signoff
     - not written
   * - L area and utilization
     - area of the L, macros included, under 7 mm². Starting utilization of the partition
       62%, as cell and RAM area over the core on the synthesized netlist before scan.
     - every placement
     - not written
   * - crossing report
     - every path group between clk_bf, clk_half and clk_qtr at both corners, with its worst
       setup and hold slack and its launch-to-capture skew, and each multicycle path with
       its qualifying enable
     - make signoff
     - not written
   * - floorplan rules
     - the placed design and the flow's settings against the floorplan and scan targets:
       port window and pin sides, keep-outs, macro and partition orientation, channels of at
       most 40 µm, routing layers of each level, scan registers present. It is shown to fail
       on a bad input kept in ``tests/cases/``.
     - CI, every landing
     - not written
   * - synthesis report
     - cells without buffers, flip-flops, cell area and RAM area of each level, for the
       choice of E and the area budget
     - every synthesis
     - not written

The crossing report is handed over with the design. No multicycle path is planned between the
related clocks, so the report is expected to list none.
