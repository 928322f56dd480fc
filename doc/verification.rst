Benchwork-DBF verification plan
===============================

Benchwork-DBF is verified against the specification and the interface specification at three
levels. A bit-exact reference model computes every beam sample from the configuration and the
element samples. A self-checking testbench drives ``dbf_top``, with its four partitions in
place, at its ports only and compares the beam outputs with the model's samples. Sign-off and
the project's own scripts then check the netlists and the layouts. The model and the testbench
are written from the documents alone, apart from the RTL, so that a misreading of the
specification shows as a mismatch rather than being copied into both.

The model's self-checks, the twelve bench runs, the four-state reset check, the scan shift
simulation and the floorplan and routed-layout checks have been run, and every status names the
commit of its figure. The whole sign-off run of the top has not been run yet, and the static
timing scripts have no recorded run on the design.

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
line with the number of checks passed and failed, and exits with 1 on any failure. At 709c35c it
closes with ``8 passed, 0 failed``.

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
     - passes (709c35c)
   * - interpolation error
     - for a tone at a quarter of the sample rate, swept over frac(D), the window x[m−2] to
       x[m+1] has a lower error than the off-centre window x[m−1] to x[m+2]
     - R9
     - passes, −21.7 dB against −17.1 dB (709c35c)
   * - steered plane wave
     - a plane wave with its carrier phase across the elements sums coherently only when the
       weights carry the carrier phase, with at least 7.8 dB more gain than without it
     - R13
     - passes, 13.8 dB (709c35c)
   * - delay saturation
     - D stays at D_min and D_max when driven past them, and RANGE_ERR is set
     - R12
     - passes (709c35c)
   * - fill count
     - after reset every tap older than the fill count reads as zero
     - R6
     - passes (709c35c)
   * - arithmetic ranges
     - the Horner values, the contributions, the partials and the beam sum before sat16 stay
       inside their formats for the extreme taps at every μ
     -
     - passes, \|y6\| ≤ 963 and \|partial\| ≤ 23,112 (709c35c)
   * - trigonometric tables
     - COS and SIN equal their defining formula, and no entry lies within 10⁻⁶ of a rounding
       step
     -
     - passes (709c35c)
   * - cases up to date
     - the generator run into a temporary folder gives files equal to those in
       ``tests/cases/``
     -
     - passes (709c35c)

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
   * - restart
     - every beam disabled in mid-traffic and enabled again by op 03 writes, beams 0 and 2 on
       one point without rate, so that their restarts commit the delays that they already run
       and only the first-commit mute changes their output

A case holds at most about 1,500 sample lines, so that all runs together stay inside the bench's
time limit. The folder also holds the hand-written inputs of the project's other checks, each a
fault that its check must report. The folder's own page (Test cases) lists them.

Testbench
---------

``tb/tb_dbf.sv`` (module ``tb_dbf``) holds the design once, as ``dut``, and touches only its
ports. clk_bf runs at the period that sign-off appends as ``+period_ns``. pclk runs at 20 ns
with a phase offset that is not a multiple of the clk_bf period, and scan_clk is not toggled,
with scan_mode and scan_en held at 0. The testbench contains:

* a converter model that reads NAME.in and launches cnv_data and cnv_valid a short time after
  each rising edge of cnv_clk,
* a framer model that samples beam_data, beam_index and beam_valid on each rising edge of
  beam_clk, pairs the words with beam_index 0 and 2 of one sample, and compares every valid
  sample with NAME.exp in order, reporting the first mismatches with their sample index,
* a clock monitor that follows the phase of the sample period from cnv_clk,
* an APB master that applies NAME.cfg and the accesses of the reset runs,
* a watchdog that ends a run that stops making progress.

Every run begins with both resets asserted for 80 ns at time zero, with the monitors off. From a
two-state random start the core reset net can start low and never fall, and the registers on
clk_half and clk_qtr, whose clocks stop during rst_n, then keep their start values through the
first reset. The resets that the runs apply themselves therefore start from a reset state, and
reset from an unknown start is covered by the four-state reset check below.

Its assertions hold in every run. cnv_clk and beam_clk are low from the second rising clk_bf
edge after rst_n falls, and the beam outputs from the third, until rst_n rises. pready, pslverr
and prdata are low from the second rising pclk edge after presetn falls. cnv_clk
changes only at rising clk_bf edges and is high in phases 0 and 1. beam_clk changes only at
falling clk_bf edges and is high from the middle of phase 1 to the middle of phase 2 and from the
middle of phase 3 to the middle of phase 0. After rst_n, beam_clk rises first and cnv_clk half a
clk_bf cycle later, at most six clk_bf cycles after rst_n has risen. The framer samples each word
one and a half clk_bf cycles after the cnv_clk edge that marks its launch, and a word launched at
phase 0 must carry beam_index 2 and one launched at phase 2 beam_index 0. beam_valid,
beam_index, pready, pslverr, cnv_clk and beam_clk are never unknown after reset. PREADY is high
only in the access phase, and PSLVERR only together with PREADY. A run ends with the line
``BENCH PASS``, or with ``BENCH FAIL`` and the reason.

Each of these clock assertions was seen to fail on an RTL copy with a wrong beam_clk: clocked
on the rising clk_bf edge as before the forwarded-clock change, inverted, or high in phase 3 only.

Sign-off builds the testbench in Verilator and runs it from the project's root once for each
run of the design description. It allows twelve runs, which must take less than 40 seconds
together, and forbids file writes, DPI and parameter overrides. ``make test`` runs the same list
in the simulator in two states from zero, as Verilator starts it, and fails when any run fails.
``tb/run_bench.sh`` still builds and runs the list in Verilator, as sign-off does, and a
four-state variant in the simulator is kept in ``tools/``. At the release all twelve runs pass
in ``make test`` in CI and in sign-off's bench check of the top in the release run, and the
partition's two runs pass in its own.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 11 37 37 15

   * - Run
     - Drives
     - Checks and figure
     - Status
   * - workload
     - case workload, streamed without gaps, then case restart after a new reset
     - every beam sample of both cases against the model, and the throughput in steady state,
       printed as ``FIGURE beam_samples_per_kcycle N`` (beam samples per 1,000 clk_half
       cycles, at least 2,000). ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``
       mark the measured stream. Sign-off takes the activity for power from this run.
     - passes, 2,000 (release 1.2 run)
   * - latency
     - a configuration built by the testbench: every beam at a constant delay of D_min + 0.5
       sample, zero slopes and rates, gain and taper near 1.0, and one impulse
     - cycles from the clk_qtr edge that captures the impulse to the clk_half edge that
       launches the first beam sample it changes, for the worst beam, printed as
       ``FIGURE latency_cycles N``. The run fails unless N is 32.
     - passes, 32 (release 1.2 run)
   * - reset_core
     - rst_n alone for 80 ns in mid-traffic and in the middle of an APB access, an access in
       the first cycle after it ends, then case short after a new configuration
     - beam outputs low and cnv_clk and beam_clk stopped during the reset, PSLVERR while the
       core is in reset, the first access as the interface specification gives it, case short
       against the model
     - passes (release 1.2 run)
   * - reset_apb
     - presetn alone for 80 ns in mid-traffic and in the middle of an APB access, an access in
       the first cycle after it ends. Then 16 trials with four beams at dwell 88: a write of
       CARRIER_RATIO held by a job, presetn 20 to 39 ns into its access phase for 80 ns, and at
       the bound a read of ID, CTRL or 0x034 or a write of TRAJ_ADDR
     - beam outputs still equal to the case, the interrupted write done in the core with the
       master's address and data, the first access served normally. In the trials the cut
       write takes effect, and the next access is served as itself, never with the cut write's
       response (on release 1.5's RTL the first trial's ID read returned 0x00000140)
     - passes (release 1.6 run)
   * - reset_both
     - both resets together for 80 ns, and a reset in each pclk cycle of an APB transfer, each
       followed by an access in the first cycle after it ends
     - PSLVERR and the register contents as the interface specification gives them
     - passes (release 1.2 run)
   * - gaps
     - case gaps
     - outputs against the model, beam_valid low with zero data in each period without a
       sample, D unchanged across a gap
     - passes (release 1.2 run)
   * - jumps
     - case jumps
     - outputs against the model, the muted samples after each jump, no mute for a change of
       one sample
     - passes (release 1.2 run)
   * - range
     - cases range, weight and race0 to race3. The weight case holds points whose calibration
       gain and taper make sat12 act. Each race case puts one beam alone through W1C writes of
       STATUS at each clk_bf offset around its job report.
     - saturated outputs against the model, RANGE_ERR and WEIGHT_ERR of each beam read and
       cleared over APB, and for every beam a W1C of all four flags served at each clk_bf edge
       around a set pulse, with the outcome that the interface specification gives (Register
       map). Every timed STATUS access must take the same access cycles, because the check
       relies on a read and a write begun at one pclk edge being served at one clk_bf edge.
     - passes (release 1.2 run)
   * - dwell
     - case dwell, then beam 0 alone with dwells 150, 28 and 150, and CTRL = 0xF written ten
       samples before its 28-sample point commits. The same late enable twice more, with the
       28-sample point's R and the calibration chosen so that Dend (x = 127, R = 16,129, offset
       D_max − 40 R) or the drift (x = 1, R = 1, ρ = 5000) stays within its limit over 28
       samples and leaves it over 88
     - DWELL_ERR, START_SAMPLE and POINT, outputs against the model, which places every commit.
       After the late enable the short point runs 88 samples (four beams), every later point
       commits exactly its dwell after the one before, and DWELL_ERR of beam 0 is set (on
       release 1.5's RTL the point ran 63 samples with DWELL_ERR clear). In the two added
       scenarios STATUS is clear before the enable, and after the raised point RANGE_ERR or
       PHASE_ERR of beam 0 is set with DWELL_ERR and nothing else (on release 1.6's RTL both
       stayed clear)
     - passes (CI at dbfcf0f)
   * - reload
     - case enable, then beam 0 alone with its own D and W for every element, a calibration
       write during the first reload job, a disable, a job cut short by a second disable, a new
       calibration and a restart, with three impulses
     - case enable as before, then every beam sample against the testbench's own impulse
       model: the first point uses every element's own D and W and not the write made during
       its job, which waits for the job's end (at least four access cycles longer than a write
       with no job), the second point uses that write, and after the cut job RUNNING and
       START_SAMPLE are unchanged and the restarted point uses the new calibration alone
     - passes (release 1.2 run)
   * - regs
     - accesses to every register of the map
     - ID (0x44424603), CTRL, CARRIER_RATIO, STATUS with write-one-to-clear, WEIGHT_ERR set
       by a taper of 255 on beam 3, kept by a W1C of the other beams' bits and cleared by its
       own, the calibration registers, trajectory writes and reads with staging and
       auto-increment, zero and PSLVERR from unmapped addresses
     - passes (release 1.2 run)
   * - phase
     - case phase, and rst_n asserted once in each of the four phases of the sample period
     - outputs and PHASE_ERR against the model, cnv_clk and beam_clk stopped during each reset,
       beam_clk restarting in phase 3 and cnv_clk at phase 0
     - passes (release 1.2 run)

The latency run uses D_min + 0.5 rather than D_min because at D = 2.0 the cubic reduces to
y6 = 6 · x[m] and the newest tap has no weight. Both delays use the same taps, so the count is
the latency at D_min. The workload figure is checked by sign-off at the top level against the
goal of 2,000, and the latency figure against the limit of 40 cycles.

The partition's own bench has the workload and reload runs, so the workload replays the restart
case to disable and restart every beam in that bench as well.

The reset runs together cover each reset alone and both together, at the minimum length of the
specification, in mid-traffic, in each pclk cycle of an APB transfer and in each phase of the
sample period, which is each cycle of a transfer between the core clocks. All twelve runs also
pass from two-state random start states with the seeds 1 to 12, 144 of 144 runs (48e1926).
Because of the opening reset, a random start reaches only that reset, and the runs' own resets
never meet it. Reset from an unknown start rests on the four-state reset check, which runs on
the RTL only. Sign-off's gate-level runs repeat every run from three random states and from all
ones.

RTL assertions
--------------

``ram_2p`` holds an immediate assertion, evaluated at every clk_bf edge in func, that port B does
not read the word that port A writes at the same edge. Func is scan_en low and, inside the top,
scan_mode low. The partition has no scan_mode pin, so the assertion reads the top's pin by
hierarchical name where DBF_TOP_SCAN_MODE is defined. The top's design description lists it
among its bench's defines, so that it reaches every simulation of the top's bench and not the
partition's model compiled on its own, and the project's simulations of the whole top take their
defines from the same list. The partition's own description cannot name a top, and without the
define the assertion takes scan_en low as func, so a simulation of the top that leaves the define
out stops in capture. Every delay RAM
is an instance of ``ram_2p``, so the read-after-write rule is checked at all 12 RAMs in every
bench run, and a violation fails the run. Netlists carry no assertion, so in the gate-level runs the
rule rests on the proof that the netlist equals the RTL. Sign-off also draws its mutants without
assertions, so a mutant is caught only by its effect on the outputs.

Sign-off measures
-----------------

The functional checks of sign-off run on these benches at both levels. The partition is tested
where it stands in the top's testbench, and its own bench has the workload and reload runs, of
which the workload gives the activity for power. ``make signoff`` rebuilds both levels and runs
the whole sign-off of each, the partition first, and then the project's scripts. The statuses
below come from its release run (runs/closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 13 37 20 30

   * - Check
     - Measure
     - Runs in
     - Status
   * - bench
     - every run passes on the RTL
     - CI, every landing
     - all twelve runs of the top and both of the partition pass
   * - mutants
     - the runs catch at least 85% of 30 mutants drawn over all modules and 70% of 20 in
       control logic (26 and 14)
     - CI, every landing
     - passes, top 27 of 30 and 19 of 20, partition 27 of 30 and 18 of 20
   * - coverage
     - the runs together reach 90% of the RTL's lines and of its branches
     - CI, every landing
     - passes, partition 99.5% and 99.1%, top 99.6% and 99.6%
   * - gate-level runs
     - every run passes on the synthesized and on the final netlist, from three random
       starts and from all ones
     - the whole sign-off run
     - passes at both levels
   * - goals
     - beam_samples_per_kcycle at least 2,000 and latency_cycles at most 40, at the top
     - the whole sign-off run
     - passes, 2,000 and 32

A surviving mutant is answered with a better test where a test can see it. The survivors below
change no value at the ports of their level, so no bench run can catch them, and none is
excluded. The same draw was measured before and after the reload run was added, with the same
counts and survivors at both levels.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Mutant
     - Why the ports do not show it
   * - top
     - part_ctrl shadow_weight never reset
     - every commit follows a complete job, which writes every W of its beam
   * - top
     - part_write write_index never reset
     - only the distance between the write and read indices matters
   * - top
     - ram_2p read_data never reset
     - the window takes only the words that it asked for
   * - top
     - part_ctrl ``word_element == e`` stuck at 1 for the last element
     - a job sends each partition its elements in ascending order (interface specification,
       Reload bus), so the last element's own D words come after the others' and its shadow
       is right at every commit. No commit reads a shadow while a job of its beam runs, and
       the reload run shows that a job cut short is never committed.
   * - partition
     - farrow b_term1 never reset
     - rewritten during the three muted samples after the first commit
   * - partition
     - delay_acc delay_bank never reset
     - rewritten during the three muted samples after the first commit
   * - partition
     - elem_sum part_valid never reset
     - beam_sum and beam_out are reset
   * - partition
     - part_ctrl word_addr[2]
     - a BEAM_OFF word also writes R[16] of one rate shadow, where the interface specification
       has it write no shadow. The beam's next commit follows a complete job, which rewrites it.
   * - partition
     - window_reader read_tag
     - word top − 2 is needed only inside the muted samples after a jump

Whatever is not met yet stands in ``signoff/pending`` with its figure, and the list is empty at
the release. Equivalence of the final netlist with the synthesized one and with the RTL is part
of sign-off as well, and the project proves both levels' final netlists equal to the RTL in CI.

Project simulations
-------------------

The simulations below are the project's own, and sign-off does not run them. All run in CI.

.. list-table::
   :header-rows: 1
   :widths: 22 28 20 30

   * - Simulation
     - Command
     - Runs in
     - Status
   * - four-state reset check
     - ``make reset-four-state``
     - CI, every landing
     - passes on the RTL (release run), netlists not run
   * - unit benches of the steering engine, APB slave and output stage
     - ``make unit-top``
     - CI, every landing
     - passes with seeds 1 to 3 (CI at dbfcf0f)
   * - reset step check
     - ``make reset-step``
     - CI, every landing
     - passes on the RTL (CI at dbfcf0f), netlists not run
   * - scan shift
     - ``make scan-shift``, ``make scan-shift-cases``
     - CI, every landing
     - passes at both levels on the routed netlists (release run)

Bus error on unmapped addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 added the bus error as a patch of the sources, which main takes from release 1.4 on
(``make test``, ``make reset-four-state``). It changed the model, the bench, every case file that
reads ID, the four-state reset check and the top's unit bench, and the bench keeps its twelve runs.
The figures below come from release 1.3's run on the patched copy at commit 9e537d3.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Where
     - What is added
   * - model
     - ``mapped`` and ``slave_error`` decode the register map, an unmapped read returns zero and
       an unmapped write does nothing, misaligned addresses included. The self-check
       ``bus_error_on_unmapped_addresses`` compares the decode with an independent list of the
       registers over all 4,096 byte addresses, writes every unmapped address, reads it back as
       zero and finds the model's state unchanged, and reads ID as 0x44424603.
   * - regs run
     - about 60 unmapped accesses, read and write, of every class of the interface specification's
       table: misaligned (bit 0, bit 1 and both) on ID, CTRL, CARRIER_RATIO, a calibration field
       and the three trajectory registers, 0x034 to 0x0FC, the fourth word of groups 0, 3 and 11,
       groups 12 to 15, 0x200 to 0x3FC, 0x40C and every one-bit change of 0x400 up to 0xC00, and
       0xFFC. Each must end with PREADY and PSLVERR high after as many access cycles as a mapped
       read, a read must return zero, and a write carries the complement of the register that it
       could alias onto, which is read straight after. The calibration registers, CTRL,
       CARRIER_RATIO, STATUS, TRAJ_ADDR and a staged TRAJ_LO are read back afterwards, and every
       mapped address still answers with PSLVERR low.
   * - reset_core, reset_apb, reset_both runs
     - an unmapped write and read begun in the first cycle after rst_n, after presetn and after
       both, repeated until one is served, every attempt ending with PSLVERR, and the aliased
       register unchanged. reset_both repeats its rst_n sweep over a read on an unmapped address:
       every cycle ends with PSLVERR and zero data, and where the read took its acknowledge before
       rst_n fell it takes the access cycles of the mapped read.
   * - four-state reset check
     - ID 0x44424603, then a write of 0x804 and a read of 0x10C, each with PSLVERR high, and CTRL
       unchanged
   * - the top's unit bench
     - ID 0x44424603, PSLVERR after the normal handshake and a zero read at 0x034, 0x10C, 0x7FC,
       0x102, 0x1C0, 0x006, 0x009, 0x001, 0x0FC, 0x200, 0x3FC, 0x40C, 0x804 and 0xFFC

Each new check was seen to fail on a faulty copy of the patched RTL: release 1.2's apb_slave
(the regs and reset runs, the reset check and the unit bench fail), a decode that maps 0x034, a
decode that ignores address bit 0, a calibration decode in regs that ignores address bits 1:0
(0x104 changes after a write of 0x107), and unmapped accesses one cycle slower (regs and
reset_both fail on the access-cycle count). The model's check fails on a model without the write
guard and on one that ignores bit 0.

On the patched copy the twelve runs pass (4.3 s in all), the model's ten self-checks pass, the
four-state reset check passes (52 registers, no unknown output in 2,689 clk_bf cycles), and the
unit bench passes with seeds 1 to 3. Sign-off's bench check of the ECO's configuration passes 17
of 17, coverage is 99.63% of lines and 99.56% of branches, and mutants are killed 27 of 30
overall and 19 of 20 in control logic. None of the 50 drawn mutants lies in the new decode, so
its evidence rests on the faulty copies above. The four survivors are of the kinds of earlier
releases.

Weak points: the first access after every reset is refused, so the decode is reached on the
retry, which the bench checks as well. The comparisons of access cycles assume that the two
accesses meet pclk and clk_bf at the same phase, which holds at the bench's periods. The case
files have no PSLVERR field, so the unmapped accesses are checked by the model's self-check and
the bench, not by the cases. The list of unmapped addresses is written for E = 3.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Release 1.4 puts the registers that load seldom behind clock gates of their own (specification,
Register clock gates) and changes no function, so the bench, the case files and both design
descriptions stay as release 1.3 left them, and they are locked. The gates are checked by the
bench's twelve runs, whose reload and workload runs load every shadow field of every beam and
element and the regs run every calibration field, by the four-state reset check (no unknown
clock after reset), by scan shift through every chain, and by equivalence of each level's final
netlist with the RTL.

The partition's unit bench (tests/unit/part/dbf_part_tb.sv) also runs in sign-off's checks of
the partition as an extra bench. It drives the partition alone against its own model with
reload words of all beams, elements and fields in random order, BEAM_OFF words, jumps and
saturated delays, and between valid words it drives random addresses and data on the reload
bus. A shadow gate that opens without the word strobe, or on its inverse, fails it (both tried
on faulty copies of part_ctrl, and both mutants of that kind in sign-off's draw are caught by it
alone).

.. list-table:: Mutants of release 1.4 (sign-off's draw on the release 1.4 RTL)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - All modules
     - Control logic
     - On the locked bench alone
   * - dbf_part
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 25 of 30 (83.3%) and 17 of 20 (85%)
   * - dbf_top
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - the same

Sign-off counts an extra bench at its ordinary bars but not at ``--release``, where the
partition's 25 of 30 on the locked bench alone falls one short of 26. This stays open, because
the locked bench cannot take a better test. The partition's survivors in new logic:

.. list-table:: Surviving mutants in the new gates
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why the ports do not show it
   * - CLK inverted at the D_INT gate of beam 0, element 0
     - the gate then passes a pulse in the low half of the strobe cycle, while the reload
       receiver still holds the same word, so the shadow takes the same value half a cycle
       early, and no commit reads it within four periods of a word (Reloads and commits)
   * - delay_int of beam 1, element 2 never reset
     - every commit follows a complete job, which writes every D_INT of its beam, so the reset
       value is never read

The other survivors (farrow b_term1 and delay_acc delay_bank never reset at the partition,
part_write write_index never reset at the top, elem_sum part_valid never reset in control
logic) are of the kinds listed above for earlier releases.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tests/reset/run.sh`` runs the testbench ``tests/reset/tb_reset.sv`` around ``dbf_top`` in the
simulator, whose call stands in ``tools/reset_sim.sh``. Every register and RAM word starts
unknown, and the check fails when a sample of them is known at the start. clk_bf and pclk run,
and both resets are held low for 80 ns. From their release on, none of the following may be
unknown: beam_valid, beam_index, beam_data, cnv_clk, beam_clk, pready, pslverr, prdata, the
reload bus and every partition's part_valid, part_beam, part_i and part_q. 52 registers are then
read at their reset values, and a stream into four beams follows, whose unwritten taps must read
as zero.

At 709c35c the check passes in 0.2 s with ``52 registers at their reset values, no unknown
output in 2623 clk_bf cycles after 81.0 ns, 252 of 320 valid beam words carry data``. It fails
with ``+skip_reset=rst_n`` (12,194 unknown outputs) and with ``+skip_reset=presetn`` (95
mismatches, among them an access that never gets PREADY).

The plan also named the synthesized netlist, but the check runs on the RTL only. A netlist
register that has lost a reset which the RTL gives it is therefore left to the equivalence check
and to sign-off's gate-level runs from random starts.

Reset step check
~~~~~~~~~~~~~~~~

``tests/reset/run_step.sh`` runs ``tests/reset/tb_reset_step.sv`` around ``dbf_top`` in the same
simulator. Unlike the top testbench it looks inside the design, at the pins of every trajectory
RAM and delay RAM and at the APB slave's request and held access. A delay without cells cannot
show a write that a clear inside a RAM's setup window corrupts, so the check looks at its cause:
a RAM pin may change only at a rising clk_bf edge, so that at each RAM clock edge it holds the
value that it had at the falling clk_bf edge before, and the request and held access may change
only at a rising pclk edge. Four runs:

* rst_n: ten trials that write TRAJ_LO and TRAJ_HI of beam 2 while the beams run and assert
  rst_n in the half clk_bf cycle before the clk_half edge that serves TRAJ_HI. Every entry of
  beam 2 is read back afterwards and must hold what was written, apart from the cut one.
* presetn: 24 trials that drop presetn at arbitrary times, just after a pclk edge that launches
  an access among them.
* shift: four beams running, then scan_mode and scan_en high for 2,000 scan_clk cycles at 40 ns
  and both resets. The RTL has no scan chains, so the run forces the delay RAM wrappers' phase,
  enables and addresses from changing data, as the chains would leave them, and no assertion
  may fire.
* capture: four beams enabled, with beams 0 to 2 running and beam 3's first point still
  loading, then scan_mode high and scan_en low from the middle of phase 1, for 500 scan_clk
  cycles at 40 ns. The divided clock gates are open, so both ports of every delay RAM are
  clocked at every scan_clk edge, and the run counts the phase-3 edges at which a RAM reads and
  writes one word. It fails if it sees none, and no assertion may fire.

On release 1.5's RTL the rst_n run found 220 pin changes off their clock edge, the presetn run
23, and the shift run the read-after-write assertion 367 times. On release 1.6's RTL these three
pass. On release 1.6's RTL the capture run stops at its first read and write of one word, 22
cycles into capture (word 220 of u_part0's third delay RAM), and at dbfcf0f it passes with
18 such edges. Capture drops every other reload word, because the partitions take them only in
phases 1 and 3, so a beam whose first point commits in capture can start from D_INT at its reset
value of 0. The delays of a beam loaded before capture stay within 2 to 507, where the read slot
keeps clear of the written word, so the run starts capture while beam 3 still loads. The shift
run stands in for the chains by forcing and is no test of the netlist, which carries no
assertion. The write mask pins A_BM are not watched.

Raised dwell in the steering engine's unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/top/steer_tb.sv`` runs the clock unit and steer alone and watches steer's outputs at
clk_half edges. Besides its random trajectories it runs seven directed cases in which the request
for the next point's job raises a point of beam 0. Three are built so that the point's job has
reported before the request (28 raised to 88, 68 and 48 samples) and three so that the request
comes first (48 raised to 88, 68 and 88), the second kind by enabling beams 2 and 3 during beam
0's job while beams 0 and 1 start together. In each pair one case crosses the range limit (Dend =
D_max + 1 over the raised dwell), one the drift limit, and one is a control that reaches D_max
exactly and stays below the drift limit. The bench requires DWELL_ERR eight clk_half edges after
the point's commit, RANGE_ERR or PHASE_ERR at the later of that edge and edge 8E + 26 of the
point's job, no other flag pulse on any beam, the raised point's commit exactly its raised dwell
later, and the order of the pulses that the case was built for. On release 1.6's steer every
seed fails the four crossing cases (``RANGE_ERR of beam 0 at none, expected at 8``). The seventh
case puts the drift exactly on its threshold: every element at x = 127 and rx = 43 give |R| =
5,461, the largest rate whose drift over a dwell of 48 (262,128) does not pass 2^18, and a point of
28 samples is raised to 48 after its job has reported. It requires DWELL_ERR and no PHASE_ERR.
With a compare of at least the limit in place of above it in steer.sv, every seed fails it
(``threshold case: PHASE_ERR of beam 0 at 8, expected at none``); it was run so once, by hand, and
that mutant is not part of the mutation runs. The threshold is tested in this order of report and
request only.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` takes a stitched netlist and traces every chain from scan_in[k] along
the SCD to Q links. A link may pass buffers, inverters, clock gates, lockup latches and gates
whose other inputs are fixed in shift mode. The trace fails on a break, a fork, a loop, an
inversion, a crossing into another chain, a register on no chain other than those that the flow
keeps out of the chains (SCAN_EXCLUDE, the beam_clk register), a chain that ends on the first
stage of a synchronizer, and a change of clock tree without a lockup latch that is closed while
the launching clock rests after its edge. It then simulates all chains at once in shift mode in
the simulator, in four states with every register unknown at the start, with a walking one and
a random sequence, and checks that each scan_out is its scan_in delayed by the traced length. An
unknown bit inside the checked window counts as a mismatch.

The cell models come from the kit's Liberty, written into ``scripts/sg13g2_cells.v`` by
``scripts/liberty_cells.py``. The top is simulated with its partitions' netlists in place.

.. list-table:: Scan shift on the routed netlists of the release run
   :header-rows: 1
   :widths: 14 50 16 20

   * - Level
     - Chains and their lengths
     - Flops
     - Result
   * - dbf_part
     - 4 chains of 1,274, 1,274, 1,274 and 1,275 (110 spare flops among them), one lockup latch
       (clk_bf to clk_qtr in chain 3)
     - 5,097, every register and spare flop
     - PASS
   * - dbf_top
     - 20 chains: the top's four of 772 (190 spare flops among them), with lockup latches from
       pclk to clk_bf, clk_bf to clk_half and clk_half to clk_qtr, and the 16 chains of the
       partitions
     - 23,476, every register and spare flop but the beam_clk register
     - PASS

Each case ``tests/cases/scan_*.v`` and ``scan_*.edit`` fails with the fault that it names,
except ``scan_lockup.v``, the netlist with a correct lockup latch, which must pass. CI runs both
levels and three cases (``scan_lockup.v``, ``scan_sync_end.v`` and ``scan_hold.edit``), and
``make scan-shift-cases`` runs all of them. ``scan_clock.edit`` moves a partition register to
clk_qtr inside a clk_bf stretch of a chain, where no latch stands. ``scan_hold.edit`` holds the
scan enable of flop 501 of the partition's chain 0 low; the script refuses a case that holds the
enable of a flop whose D takes the net of its scan input, since no shift could see that, which
flop 500 became in release 1.5's netlist.

The simulation has no delays, so it shows the order of the chains and not their shift timing,
which rests on sign-off's slack in shift and on the project's flat timing. Capture is not
exercised.

Layout checks
-------------

These checks hold the placed and routed design to the targets in CI. Each is shown to fail on
a bad input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 16 52 16 16

   * - Check
     - Measure
     - Runs in
     - Status
   * - floorplan rules
     - ``scripts/check_floorplan.py`` holds the placed design and the flow's settings to the
       floorplan and scan targets: utilization, port window and pin sides (scan pins on the
       east edge of the top), keep-outs, macro and partition orientation, channels of at most
       40 µm, routing layers of each level, scan flops and closed chains. On the routed DEF it
       also holds the spare cells to their rules: complete groups, the reach from every
       functional cell to a spare of each type (150 µm), keep-outs, tied inputs and open
       outputs, each spare flop on the tree of its nearest registers and in a chain, the
       reserved ports' tie cells and the revision pairs. Its cases are
       ``floorplan_clock_pin_north.def`` and the eight ``floorplan_spare_*.edit``, each of
       which breaks one rule on the level's routed DEF.
     - CI, every landing (``make check-floorplan``)
     - passes at both levels, below
   * - routed layout
     - ``flow/7_check.tcl`` and ``scripts/check_route.py`` check each routed level for
       constraint names that match nothing, unconstrained endpoints, placement and macro
       legality, unconnected supply pins and a grid in one piece for each supply, unrouted
       nets and wiring faults, router DRC markers and negative slack in func on the extracted
       wires at the slow and fast corners. Router DRC markers are excused only by a pending
       row NAME_router_drc, and negative slack only by a row NAME:slack. Its case is
       ``route_check_unmatched.sdc`` (``make check-route-cases``).
     - CI, every landing (``make check-route``)
     - passes at both levels, with one listed item at the top, below

The forwarded clock ports cnv_clk and beam_clk are the sources of their clocks and have no
timed endpoint, so the routed-layout check leaves them to the window script.

.. list-table:: Layout checks on the release layout
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Check
     - Result
   * - dbf_part
     - floorplan rules
     - utilization 61.74% against 62%, four chains of 1,274 to 1,275 flops, 55 spare groups,
       reach at most 132.5 µm against 150 µm, every other rule passes
   * - dbf_top
     - floorplan rules
     - L 6.898 mm² against 7 mm², 3,088 scan flops on four chains of 772, the beam_clk register
       kept out, 95 spare groups, reach at most 137.3 µm against 150 µm, the revision pairs
       reading 0x02, every other rule passes
   * - dbf_part
     - routed layout
     - every item passes, setup slack +0.30 ns, hold slack +0.08 ns, no router DRC marker
   * - dbf_top
     - routed layout
     - every item passes, setup slack +0.41 ns, hold slack +0.05 ns, no router DRC marker

The routed-layout check's slack is the flow's own, on its corner copies of the extraction.

Physical scripts
----------------

These scripts measure what the targets ask for and sign-off does not. Each exits with a failure
when its limit is missed or when it cannot read its inputs. The static timing scripts stand in
``scripts/sta/`` with their make targets in ``scripts/sta/sta.mk``. ``make sta-cases`` runs each
of them on a small two-level design in ``tests/cases/`` that breaks its target, and passes only
when the script fails on that target. ``make sta`` runs them on the design, and ``make
signoff`` after the sign-off command. None of them runs in CI, since they need the routed
parasitics of both levels.

.. list-table:: Physical scripts on the release layout, on sign-off's netlists and extraction of each corner
   :header-rows: 1
   :widths: 16 50 18 16

   * - Script
     - Measure and limit
     - Runs in
     - Result
   * - flat timing
     - the final netlists and parasitics of both levels linked flat, one corner a session,
       timed in func and shift at the slow and the fast corner, with no negative setup or hold
       slack
     - ``make sta-flat``
     - setup +0.385 ns (func, slow), hold +0.032 ns (func and shift, fast)
   * - skew
     - measured flat at both corners: skew within each functional clock, and between clk_bf
       and each divided clock at every register and macro where they meet, at most 0.6 ns.
       Insertion of clk_bf, clk_half and clk_qtr at most 5.1 ns.
     - ``make sta-skew``
     - skew 0.378 ns (slow) and 0.194 ns (fast), insertion 2.854 ns (slow)
   * - interface windows
     - the beam outputs at their pins settle at least 6.7 ns before the rising edge of
       beam_clk at its pin and change no earlier than that edge; cnv_in accepts the converter's
       data from 1.5 ns or earlier to 10.5 ns or later after the rising edge of cnv_clk at its
       pin
     - ``make sta-windows``
     - framer 9.547 ns before and 2.924 ns after (slow), converter from −1.563 ns to
       +23.816 ns (slow), and wider at the fast corner
   * - hold-buffer share
     - area of the cells added by hold repair, under 2% of the cell area of each level
     - ``make sta-hold``
     - 0.140% (partition), 1.756% (top)
   * - L area and utilization
     - area of the L, macros included, under 7 mm². Starting utilization of the partition
       62%, as cell and RAM area over the core on the synthesized netlist before scan.
     - ``make sta-area``
     - 6.898 mm², 61.79%
   * - crossing report
     - every path group between clk_bf, clk_half and clk_qtr at both corners, with the worst
       setup and hold slack of its register paths and their launch-to-capture skew, port
       paths apart, and each multicycle path with its qualifying enable
     - ``make sta-crossings``
     - every group has positive slack, worst hold +0.032 ns (clk_qtr to clk_bf, fast)
   * - synthesis report
     - cells without buffers, flip-flops, cell area and RAM area of each level, for the
       choice of E and the area budget
     - every synthesis (``make synth``)
     - runs at every synthesis

The crossing report is handed over with the design (runs/crossings.rst). No multicycle path is
planned between the related clocks, and the report lists none.

Speed grades
------------

Release 1.5 is signed off at 150 and 160 MHz on one layout. The checks that the grades add, each
with the bad input on which it was seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Check
     - What it holds
     - Run by
     - Seen to fail on
   * - generated constraints
     - every SDC and sign-off grade file equals what constraints/generate.py writes from its
       templates and figures
     - ``make constraints-check`` (CI, make signoff)
     - a changed uncertainty in the 160 MHz partition SDC, and a template that names an unknown
       figure (``make constraints-cases``, CI)
   * - synthesis budget
     - a partition's synthesized cells, RAMs aside, stay within 526,600 µm², before the floorplan
     - the flow, ahead of the partition's floorplan
     - a budget of 500,000 µm² (``make synth-area-cases``, CI)
   * - sign-off of both grades
     - SIGNOFF PASS of dbf_part, dbf_part_160, dbf_top and dbf_top_160 on one build, each top
       counting its own grade's partition run
     - ``make signoff``
     - release 1.4's layout with the 160 MHz configurations (the baseline of runs/speed_1_5.rst)
   * - project scripts at 160 MHz
     - flat timing, skew and insertion, interface windows, crossings, RAM skew and path classes
       with the 160 MHz constraints
     - ``make sta-160`` (make signoff)
     - flat timing failed on release 1.4's layout at 160 MHz (-0.167 ns)
   * - skew at the delay RAMs
     - at each delay RAM, B_CLK's lead over its B_DOUT registers is within 0.6 ns less the worst
       clk_qtr-to-B_CLK skew
     - ``make sta-ram-skew`` at both grades
     - a design with no delay RAM (``make sta-cases``, run by hand, not in CI)
   * - path classes
     - a report of violating endpoints, worst slack and TNS by class, which fails only when it
       cannot be made or its classes do not add up to the timer's count
     - ``make sta-classes`` at both grades
     - missing parasitics (``make sta-cases``, by hand)
   * - highest frequency
     - the clk_bf period bisected to 5 ps at which each level closes setup at the slow corner
     - ``make sta-fmax``
     - a range whose top does not close (``make sta-cases``, by hand)

The bench, the cases and the design descriptions are unchanged and locked, so the bench runs at
150 MHz and its cycle counts hold at both grades; only the power check runs the workload at
6.25 ns, through the 160 MHz configurations' workload plusarg. No RTL changed in release 1.5, so
mutants and coverage are release 1.4's (partition 26 of 30 and 19 of 20 with its unit bench, top
29 of 30 and 20 of 20), and equivalence of both levels' final netlists was proved again by
sign-off's equiv and rtl checks in all four runs.
