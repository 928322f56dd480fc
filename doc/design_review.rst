Benchwork-DBF design review
===========================

The plan of Benchwork-DBF was reviewed against the requirements before design work started. Every
row below is a fault shown on a concrete case that was worked through the plan, in ordinary
operation, at a limit, across a reset or a mode change, or against one of its budgets. The
specification and the interface specification carry the fix of every row up to R24, and no
requirement was relaxed. Rows R1 to R12 come from the first review of the plan. Rows R13 to R17
come from a second reading of the same plan against the same requirements. Rows R18 to R22 come
from a reading of the first signed-off layout, its constraints and its run records against the
requirements, and R18 changed the architecture of the forwarded clocks. Rows R23 to R28 come from
the review of release 1.1, which adds WEIGHT_ERR by a functional ECO on the signed-off layout of
release 1.0. The ECO stage and its sign-off configuration carry the fixes of R25 to R28, and the
release run of release 1.1 (runs/eco.rst) covers R23 to R28. Rows S1 to S5 come from the review of
release 1.2, a new layout of both levels with spare cells, reserved partition ports and a
revision from tie cells. The flow and the specification (Spare cells, Reserved partition ports)
carry their fixes. Rows M1 to M4 come from the review of release 1.3, which adds PSLVERR on
unmapped addresses by a metal-only ECO on release 1.2's routed top, and the ECO stage, its checks
and its sign-off configuration carry their fixes. Rows P1 to P5 come from the review of release
1.4, a new layout of both levels with release 1.3's function at 10% less power on the bench's
workload, and the power breakdown, the register clock gates (Register clock gates) and the
sign-off configurations carry their fixes. Rows G1 to G5 come from the review of release 1.5, one
new layout of both levels signed off at 150 and 160 MHz, and the constraints' generator, the
sign-off configurations of both grades, the flow's check after synthesis and the skew script at
the delay RAMs carry their fixes. A later change to the architecture is reviewed in the same way
and adds its rows to this table.

A high fault breaks the function or a limit in normal operation. A medium fault appears only at
a limit, after a reset or in scan, or it costs accuracy or margin that the plan had not counted.
A low fault only keeps a check from reading its inputs or from ever failing.

Findings
--------

The section names in the fix column are those of the specification unless the interface
specification is named. Bench runs are named as in the design description, and model checks
are those of the reference model's self-test. The verification plan describes both.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 16 6

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The plan opened every per-beam clock gate in its beam's phase. clk_half has edges only
       at phases 0 and 2, so steer's banks for beams 1 and 3 were never clocked. The reload
       words reach a partition on two edges of each period while a shadow bank was clocked on
       one, so half of each beam's D, R and W words were lost.
     - high
     - Only the running bank of a beam is gated in its phase. The reload receiver and the
       shadow registers are ungated and take each word on arrival. steer gates each beam on
       the clk_half edge that serves it. Enabling a beam is a jump (Reloads and commits,
       interface specification Reload bus).
     - workload with four beams through several points and its restart replay, enable
     - passes (release run)
   * - R2
     - A delay RAM word is written in two halves on successive clk_qtr edges. At the plan's
       smallest delay, beam 3, whose read slot falls on the write edge, read a word while its
       second half was written, which the macro does not resolve. This happens at R = 0
       already. The plan's latency of 29 was odd, although a clk_qtr edge to a clk_half edge
       is always an even count.
     - high
     - The read slots keep every read off the edge that writes its word, and D_min = 2.0
       follows from beam 3's slot for all beams. Latency is recounted to 32 cycles, with
       stages free to move up to 36 (Read slots and the read-after-write rule, Latency).
     - ram_2p assertion in every run, latency (latency_cycles)
     - passes, latency 32 (release run)
   * - R3
     - The plan's toggle handshake between pclk and the core lost step when one side was
       reset alone. After rst_n alone the core repeated the last access, and after presetn
       alone it ran an access that no master had started.
     - high
     - A four-phase request and acknowledge handshake. Each reset is synchronized into the
       other domain and clears both sides, and the slave answers PSLVERR until both sides are
       idle (interface specification, Resets and the APB handshake).
     - reset_core, reset_apb, reset_both, also from two-state random starts, four-state
       reset check
     - passes (release run); from two-state random starts, seeds 1 to 12 at 48e1926
   * - R4
     - The plan sized the partition at 13 to 15 µm² a cell, but its per-beam state alone is
       about 3,650 flip-flops at E = 4, and at least 5,000 with the pipeline. At 49 to 64 µm²
       a flip-flop a partition at 62% needs 1.36 to 1.59 mm², and the L grows to 7.35 to
       8.5 mm², over the limit of 7 mm².
     - high
     - Starting utilization is taken on the synthesized netlist before scan. The budget is
       recounted from the flip-flops, about 1.32 mm² for a partition and 6.9 to 7.1 mm² for
       the L, so E is confirmed at trial synthesis as the value nearest the cell estimate
       whose L stays under 7 mm². The per-beam state and the pipeline depth are the first
       levers, and a fallback floorplan saves about 0.2 mm². The top now uses that fallback
       floorplan (Floorplan).
     - trial synthesis cell and area report, synthesis report, L area and utilization
       script
     - L 6.898 mm² and starting utilization 61.79% by the area script (release run)
   * - R5
     - cnv_data went straight to the partitions' pins. Sign-off counts a port budget from the
       mean clock arrival at the registers but skips hardened blocks, so the 1.5 ns minimum
       input delay counted from the clock source. Hold at the partition pins then failed by
       about 2.2 ns on 257 inputs, and repairing it would have taken about 5.6% of the top's
       cell area in delay cells, against the 2% limit on hold buffers.
     - high
     - cnv_in holds boundary registers on clk_qtr at the notch edges, on the balanced tree.
       The partition writes elem_data into its RAMs with no further register, so the latency
       does not change (Levels and units, Data flow).
     - early constraint check of the top, routed-layout check (top hold slack in func at
       the slow and fast corners), hold-buffer share script
     - top hold slack in sign-off +0.054 ns (func, fast), hold-buffer share 1.756% of
       the top's cell area (release run)
   * - R6
     - The delay stepped in every period rather than every sample. A cnv_valid gap of four
       periods at R = 0.75 moved D by three samples with nothing written, which steered the
       beam wrongly and made the next commit a jump. After rst_n the windows read words that
       had never been written while beam_valid was high.
     - medium
     - Every period carries the sample-valid bit that cnv_in captured. D steps, reads, dwell
       counts and beam_valid follow it. A tap older than the fill count reads as zero (Data
       flow, Window buffer).
     - gaps, reset_core, model zero-tap check, four-state reset check
     - passes (release run), four-state check on the RTL only
   * - R7
     - The phase counter that enables the root gates had no workable reset. Without one it
       stays unknown in four-state simulation. An asynchronous reset can change a gate enable
       while the gate latch is open and cut a clk_qtr pulse below the RAM's 0.4 ns minimum
       pulse width. Placed on the root net it also shifts clk_bf by about 4 ns.
     - medium
     - The counter is an ordinary clk_bf register on the balanced tree, reset synchronously
       by its own synchronized copy of rst_n. The divided and forwarded clocks stop during
       rst_n. The value it is held at was corrected again in R16 (Clocks).
     - phase, four-state reset check, sign-off pulse-width slack and skew
     - phase and four-state check pass, sign-off pulse width and skew pass (release run)
   * - R8
     - pclk had no root mux, so in shift the APB registers either stayed on pclk or joined a
       chain with registers of an unrelated clock.
     - medium
     - A pclk root mux selects scan_clk in shift, and the shift constraints time that tree.
       The pclk registers head scan chain 0, and a lockup latch stands between them and the
       core registers that follow (Modes, R20).
     - scan shift simulation, sign-off slack in shift
     - scan shift passes at both levels, chain 0 holds the 91 pclk registers ahead of a lockup
       latch, sign-off slack in shift passes (release run)
   * - R9
     - The Farrow taps were x[m−1] to x[m+2]. The wanted point n − D = m − frac(D) then lies
       in the outer interval of the cubic, which for a tone at a quarter of the sample rate
       is about 4.6 dB less accurate, unless the delay is shifted by a sample.
     - medium
     - Taps x[m−2] to x[m+1], interpolated at 1 − frac(D) from x[m−1] (Farrow filter).
     - model interpolation-error check, every case run against the model
     - passes, 4.6 dB (model check, 709c35c; the model has not changed since)
   * - R10
     - The port edge lay behind a row of RAMs, which block Metal1 to Metal4, while the
       partition has only horizontal Metal5 above them. About 140 ports then had to pass
       between two RAMs 44 to 94 µm apart, and at 44 µm only about 110 vertical tracks were
       usable.
     - medium
     - The RAM row at the port edge leaves a window of at least 100 µm and every port lies
       in it. The partition is 1,510 µm wide, and the notch's element pins sit below the
       windows (Floorplan).
     - floorplan-rules check, partition routing
     - port window and pin sides pass, both levels routed without router DRC marker (release
       run)
   * - R11
     - The minimum dwell counted the reload traffic of one beam, but one bus serves all of
       them. Four beams at a dwell of 10 samples need 32 periods of bus time per point, so the
       commits slipped by 22 samples and nothing was flagged.
     - medium
     - MIN_DWELL = N · (4E + 8) + 8 samples for N enabled beams, 104 for four. A shorter
       dwell runs as the minimum and sets DWELL_ERR (Minimum dwell, Steering engine).
     - dwell with four beams (DWELL_ERR, START_SAMPLE, POINT)
     - passes (release run)
   * - R12
     - A partition had no status port and steer never saw the running delay, so a delay that
       ran past D_max was not reported, and without a clamp the read pointer wrapped.
     - medium
     - The partition saturates D at D_min and D_max. steer predicts Dend = Draw + R · dwell
       for every element of a point and sets RANGE_ERR when Draw or Dend leaves the range
       (Data flow, Steering engine).
     - range at both ends (outputs and STATUS), model saturation check
     - passes (release run)
   * - R13
     - The weights carried no carrier phase of the steering delay, so down-converted beams
       did not steer. With a 12 GHz carrier, 12.5 mm element spacing and a beam at 30°,
       neighbours differ by 90° of carrier, while the delay corrects only 0.0008 sample.
     - high
     - The CARRIER_RATIO register holds ρ, and steer computes
       W = G · taper · exp(−j2π · ρ · geo) with geo = x · sx + y · sy. PHASE_ERR is set when
       the rate would drift the phase by more than a sixteenth of a cycle over the dwell
       (Steering engine, interface specification Register map).
     - model plane-wave check, phase, workload
     - passes, 13.8 dB in the model check (709c35c), phase and workload (release run)
   * - R14
     - Nothing tied cnv_clk and beam_clk to the clock arrival that the port budgets count
       from. Taken from the root gate, a forwarded clock leaves about 3.5 ns before the clock
       reaches cnv_in, so the converter's data can change before cnv_in has captured it.
     - high
     - Both forwarded clocks are made by registers on the balanced clk_bf tree, and their
       port arrival lies between the mean clock arrival at cnv_in or beam_out and 2.0 ns after
       it, at every corner (Clocks).
     - flat skew script
     - replaced by R18 and R19: the port budgets count from the forwarded clocks at their pins
   * - R15
     - presetn in the middle of an access could clear the held address and data just as the
       core used them, so a wrong register was written. rst_n could likewise clear the read
       data while the slave was taking it.
     - medium
     - The held address, write data, direction and read data have no reset and load only
       when the handshake allows. Only the request, acknowledge and control state are reset
       (interface specification, Resets and the APB handshake).
     - reset_apb, reset_core, reset_both
     - passes (release run)
   * - R16
     - Holding the phase counter at 3 during reset opens both divided gates, because a gate
       latches its enable in the phase before the edge it passes. clk_half, clk_qtr and the
       forwarded clocks would then run at 150 MHz during reset.
     - medium
     - The counter is held at 2. g_qtr is enabled at 3 and g_half at 1 and 3, so both stay
       closed during reset and open together at the first phase 0 (Clocks).
     - bench assertion that the forwarded clocks stop during rst_n, in reset_core and phase
     - passes (phase, reset_core assertion, release run)
   * - R17
     - A commit changed W while older samples were still on their way to the multiplier, so
       the last samples of a point took the next point's weight. The shadows could also be
       overwritten by the next job before the commit had copied them.
     - high
     - The new W is applied when the point's first sample reaches cweight. steer sends no
       word for a beam until four periods after its commit, and the minimum dwell includes
       that wait (Reloads and commits, Minimum dwell).
     - commit timing of the model in workload, dwell and jumps
     - passes (workload, dwell, jumps, release run)

   * - R18
     - beam_clk rose with the clk_half edge that launched each beam word, one register's
       clock-to-output delay later at its pin, 1.44 to 1.88 ns after the mean clock arrival at
       beam_out at the slow corner, while the beam data left registers at the port on the same
       edge. A framer that samples on beam_clk's rising edge then had its hold check, against the
       0 ns minimum output delay, failed by about that delay, and the port budgets counted from
       the mean arrival hid it.
     - high
     - beam_clk rises at the falling clk_bf edge in the middle of phases 1 and 3, from a register
       on the inverted clk_bf at its port, so the framer's sampling edge falls about 10 ns after a
       word's launch and 3.3 ns before the next. The beam outputs are timed against a generated
       clock on the beam_clk pin, and clk_bf needs a duty cycle of 40% to 60% (Clocks).
     - sign-off setup and hold of the beam outputs at every corner, port-window script, bench
       clock monitor and framer model
     - passes, the beam outputs settle 9.547 ns before and change 2.924 ns after the rising edge
       of beam_clk at its pin at the slow corner (release run)
   * - R19
     - The converter inputs were timed against the mean clock arrival at cnv_in, with the
       converter's 10.5 ns maximum output delay. The converter counts that delay from cnv_clk at
       its pin, which leaves up to 1.1 ns after that arrival, so the constraints timed 1.1 ns
       less than the converter may take, and the specification's 12.5 ns stood in no constraint.
     - medium
     - The converter inputs are timed against a generated clock on the cnv_clk pin with the
       1.5 ns and 10.5 ns of the converter's budget (Clocks).
     - sign-off setup and hold of the converter inputs at every corner, port-window script
     - passes, cnv_in accepts the converter's data from −1.563 ns to +23.816 ns after cnv_clk at
       its pin at the slow corner (release run)
   * - R20
     - Each partition had three scan chains of 1,656 flops and one of the 20 clk_qtr registers
       alone. 22,837 flops in 20 chains need about 1,142 flops a chain, but the longest had
       1,656, so every pattern took 45% longer to shift than the flop count needs.
     - medium
     - Each level cuts its flops into four chains of equal length, with the clock domains one
       after another. A lockup latch, open while the launching tree's clock is low, stands at
       each of the five changes of clock tree (Modes).
     - floorplan-rules check (chain balance), scan shift simulation, sign-off structure and
       crossing checks
     - passes, chains of 722 at the top and 1,246 or 1,247 in each partition, five lockup
       latches, scan shift through all 20 chains (release run)
   * - R21
     - The database obstructs the area outside the die polygon up to the die edge, where the
       194 converter pins abut the notch, so the router's own check marked every one of them as
       a short, and a floorplan obstruction that stopped short of the edge left a strip outside
       the die open to the router.
     - medium
     - One obstruction a layer reaches the notch's edges everywhere except for a pocket of
       0.24 µm around each pin's outer end, too small for a wire (Floorplan).
     - the router's check on the routed top, routed-layout check, sign-off routing and DRC
     - passes, no marker of the router's check on the routed top, sign-off routing and DRC pass
       (release run)
   * - R22
     - The project's flat timing, skew, forwarded-clock and crossing figures read the flow's
       one nominal extraction at both corners, where sign-off times the slow corner with 12%
       more wire capacitance and the fast corner with 12% less, so every clock figure rested on
       parasitics that sign-off does not use.
     - medium
     - The scripts read sign-off's netlists and extraction of each corner, one corner a session,
       and the flow writes its own corner copies for its last reports and the timing views.
     - ``make sta`` after the sign-off runs
     - passes, every clock figure given at both corners (release run)

   * - R23
     - The first plan of release 1.1 flagged the beam output's sat16. At E = 3 it never acts.
       A contribution stays below 7,800, a partial of three below 23,400 (24,576 even with
       every contribution at its 14-bit limit), and the beam is (sum of the four partials +
       2) >>> 2, never larger than the largest partial. That flag would always read zero, no
       bench run could set it, and every mutant of its set path would survive. The limit that
       a large calibration gain and taper do reach is sat12 of wI and wQ in steer.
     - high
     - WEIGHT_ERR (STATUS[23:20]) reports sat12 of wI or wQ in steer, for each beam and job
       (Complex weight and sums, Steering engine, interface specification Register map).
     - range run with its WEIGHT_ERR case (a gain and taper that make sat12 act, STATUS read
       and cleared over APB), every case against the model
     - passes: the range run's WEIGHT_ERR case, every STATUS read against the model (release 1.1
       run)
   * - R24
     - The plan set the new flag exactly once per job and also said that it is reported like
       RANGE_ERR. RANGE_ERR's set pulse is a clk_half register that regs ORs into the sticky
       bit at every clk_bf edge, so it acts at two clk_bf edges, and a W1C write served at the
       second edge leaves the flag set. The two statements disagree, and no flag's window
       against a W1C write was specified.
     - medium
     - WEIGHT_ERR uses the same set pulse and sticky bit as RANGE_ERR. The interface
       specification gives the window once for RANGE_ERR, DWELL_ERR, PHASE_ERR and
       WEIGHT_ERR, edge by edge (interface specification, Register map and Requests on one
       resource).
     - range run, a W1C write of STATUS served at each clk_bf edge around a set pulse
     - passes: W1C writes served at edges 0 to 3 of a set pulse, each with the stated outcome
       (release 1.1 run)
   * - R25
     - New clk_half flops stitched next to their clk_bf fan-in would add two changes of clock
       tree to a chain with no lockup latch. A lockup latch inserted in the ECO's session
       would also take the name scan_lockup_1, which release 1.0 already uses.
     - medium
     - Each new flop joins a stretch of a chain on its own clock tree, the clk_half flops among
       steer's clk_half flops and the clk_bf flops among regs' clk_bf flops. The ECO adds no
       change of clock tree and no lockup latch, and its run gives the new chain lengths.
     - scan shift simulation through every chain and the floorplan-rules chain check, on the
       ECO's top
     - passes: scan shift through all 20 chains, top chains 724 to 725 with no new lockup latch,
       floorplan-rules chain check (release 1.1 run)
   * - R26
     - The bench holds twelve runs, the most that sign-off allows. A thirteenth run for the
       new flag would fail sign-off's design check, and with it every CI landing.
     - medium
     - The WEIGHT_ERR case runs inside the range run, and the bench keeps its twelve runs.
     - sign-off's design and bench checks of the ECO configuration
       (``signoff/dbf_top_eco.toml``)
     - passes: twelve bench runs, sign-off's design and bench checks of signoff/dbf_top_eco.toml
       (release 1.1 run)
   * - R27
     - The incremental route and hold repair also reroute neighbouring nets and clock trunks,
       and a start cell that is resized is moved. A bound on rerouted nets taken from the
       touched nets alone, with cells_moved at 0, would therefore fail.
     - medium
     - Every start cell is locked, and only the cells that the ECO adds are sized or
       buffered, so cells_moved stays at 0. The bound on nets_rerouted comes from a trial ECO
       run.
     - sign-off's frozen and goals checks of the ECO configuration
     - passes: no cell moved, 68 cells added of 85, 242 nets rerouted of 302 (release 1.1 run)
   * - R28
     - The frozen check reads its start layout in OpenROAD, which cannot read the router's own
       database, and it refuses a start that is the same file as the checked DEF.
     - low
     - The start in the [frozen] table is release 1.0's routed top DEF, and the ECO writes its
       DEF under a name of its own.
     - sign-off's frozen check, with release 1.0's routed DEF as start and the ECO's own DEF
     - passes: sign-off's frozen check, five items (release 1.1 run)

   * - S1
     - The plan kept the top's spare groups out of the channels and counted 25 to 30 of them, but
       the top region alone needs about 40 at the partition's density. The converter input
       registers in the channels at the partitions' port windows lay 0.8 to 2.3 mm from any
       group, so the reach rule and the rule that kept groups out of the channels could not both
       hold, and those registers could take no metal-only fix.
     - high
     - The reach is measured from every functional cell, channel cells included, to the placed
       spare of each type. At the top the groups cover every free row, the channels included,
       because repair and clock buffers can be placed anywhere along them, and spare flops take
       the clock of the registers nearest to them. The count follows from the reach (Spare
       cells).
     - the floorplan check's reach figure on both levels' routed DEF
     - passes in the release 1.2 run: 132.5 µm at most in the partition and 137.3 µm at the
       top, with 39 of the top's 95 groups in the channels
   * - S2
     - Every partition output is in use and the pins are kept, so a metal-only change can never
       carry a new signal between a partition and the top, such as a new status bit of a
       partition.
     - high
     - dbf_part gains spare_in[3:0] and spare_out[3:0] after scan_out in its port window. The top
       ties each spare_in bit low by a tie cell of its own beside the pin and leaves spare_out
       open, inside the partition each spare_out bit comes from a tie cell of its own, and the
       partition's sign-off configuration lists both with the reason (Reserved partition ports,
       interface specification Partition ports).
     - sign-off's structure check of both levels, the floorplan check's reserved-port rule
     - passes in the release 1.2 run
   * - S3
     - Spare flops named spare_* have no counterpart in the RTL. Once a metal-only change uses
       one, register-by-register equivalence and the frozen check must accept it, and a naming
       that they refuse would be found only after the base layers are frozen.
     - high
     - Before release, a trial metal-only change on a scratch copy of release 1.2's routed top
       uses one spare flop, two spare gates and one revision bit, and runs sign-off's equiv,
       frozen and timing checks. The trial is not released.
     - the trial's equiv, frozen and timing runs in the release record
     - passes (runs/spares.rst): on the release layout equiv, frozen (no cell added, moved or
       removed, 9 nets rerouted) and timing pass, and the project's equivalence step proves
       the change in 29 s. On the first layout it gave no answer, because the top's clk_bf
       spare flops hung ahead of the root gate, and the spare stage was changed before the
       release run.
   * - S4
     - At a grid pitch of 150 µm the worst site lies 149 µm from a grid point, and a group's
       single mux2 or xor2 is legalized 20 to 30 µm from that point, so the true reach was up to
       about 180 µm.
     - medium
     - Spare cells are fixed at legal sites when they are placed, and the reach is measured to
       the placed cell of each type. The groups stand on a staggered grid of 115 µm diamond
       radius, and groups are added at the worst target until every target lies within 140 µm,
       which keeps every cell within 150 µm (Spare cells).
     - the floorplan check's reach figure on both levels' routed DEF
     - passes in the release 1.2 run, as S1
   * - S5
     - The spares add to the top's cell area and by that alone lower the hold-buffer share, so a
       rule that the spares must not raise the share cannot fail.
     - low
     - The share is reported with and without the spares, and the hold-buffer area is held to
       release 1.1's (about 5,250 µm² at the top) or its rise is explained.
     - the hold-buffer share script, with and without spares, and the hold-buffer area
     - passes in the release 1.2 run: 1.344% with the spares and 1.437% without, 5,260 µm² of
       hold buffers at the top
   * - M1
     - The decode adds loads to the twelve access_addr nets and to the nets of the join. The
       trial's method destroys a touched net's wiring and routes it again, and the top routes
       signals up to TopMetal1, so a Metal5 or TopMetal1 piece of such a net would be removed and
       that mask would change. The trial's frozen table had no layers key and could not show it.
     - high
     - A net that gains a load is tapped: its shapes stay, and a branch on Metal2 to Metal4 joins
       the new pin to a segment of the net that reaches its driver below Metal5. New nets and
       branches are routed in a scratch session with all other wiring held and spliced back. The
       stage lists the layers of each touched net before binding spares, and a net that loses a
       pin must lie below Metal5.
     - sign-off's frozen check with the layers key and the nets_rerouted goal, the splice's layer
       check, and the mask comparison in the hand-off notes
     - passes (runs/eco_1_3.rst): 12 of the 16 tapped nets have wire on
       Metal5 and keep it, Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 show 0
       changes, 60 nets rerouted of 80, and the GDS differs on Metal1 to Metal4 and Via1 to Via3
       alone (release 1.3 run)
   * - M2
     - ID 0x44424602 is expected in fourteen generated cases, the four-state reset check and the
       floorplan check's revision rule, and the top's unit bench expects PSLVERR low at 0x034,
       0x10C, 0x7FC, 0x102 and 0x1C0. A patch of the model, the bench and its case alone would
       leave all of them failing on the patched tree.
     - medium
     - The patch regenerates every case from the patched model and updates the reset check and
       the unit bench. The floorplan check takes the revision from the RTL that it checks.
     - sign-off's bench and design checks of the ECO's configuration, the four-state reset check
       and the floorplan check on the ECO
     - passes in the release 1.3 run: sign-off's bench (17 of 17) and design checks of the ECO's
       configuration, the four-state reset check, and the floorplan check's revision rule at 0x03
       from the patched RTL
   * - M3
     - The decode takes about 19 spare gates while the groups around apb_slave hold few of each
       type. Once they are used, a cell near apb_slave lies far beyond 150 µm from the next unused
       gate of those types, and a reach measured over all spares would still read 137.3 µm.
     - medium
     - After the ECO the reach is measured over the unused spares alone and stated for each type
       with where and why it exceeds 150 µm. 150 µm stays the rule of a base layout.
     - the floorplan check's reach notes on the ECO's DEF
     - stated on the ECO's layout: nand2 292.4 µm, a21oi 292.7 µm, inv 263.3 µm, nor2 258.0 µm,
       o21ai 218.8 µm and mux2 175.0 µm around apb_slave, the other types 127.0 µm at most
       (integration notes, Release 1.3; release 1.3 run)
   * - M4
     - The integration notes say that a change leaves tied every input that it does not need, but
       the planned rule let a used spare keep no input on a tie net, so an o21ai used as a nor2
       (B1 on its group's tiehi), which equivalence proves, would fail the floorplan check.
     - low
     - A used spare has its output connected and each input on a new signal or on a tie net of
       its own group at the value that the list of used spares holds.
     - the floorplan check on the ECO's DEF, and its case with a used spare that is not listed
     - passes: 25 used spares wired as listed, and the nine cases in tests/cases/eco each fail
       their rule, an unlisted used spare among them (release 1.3 run and CI)
   * - P1
     - 24.5 mW must be saved. At 4.5 µW a flop the listed changes give about 20.6 mW gross
       (shadows 14.3, calibration 3.5, spare flops 2.8), less the new gates' own clock power, and
       24 to 27 mW with the leaf wire and buffers counted, within what two layouts differ by
       themselves. The SRAM item pays nothing, since the RAMs are enabled only on a read or a
       valid write, nor does the cluster size, already 8.
     - high
     - SRAM and cluster items dropped. A breakdown by category and unit comes before any RTL
       change, each saving is estimated from the categories of one run, and the layout starts
       once the chosen changes reach 30 mW by that estimate.
     - the power breakdown on release 1.3's layout, and the release run's power_mw with release
       1.3's workload end time
     - passes in the release 1.4 run: 199.51 mW against 220.8, with the workload ending at 53,431 ns;
       the breakdown on release 1.3's layout gave 55.373 and 245.317 mW, sign-off's figures, and
       the kept changes 38.0 mW by estimate and 36.1 mW measured (runs/power_1_4.rst)
   * - P2
     - A gate for each beam clocks all 198 shadow flops of that beam. With the feedback muxes
       removed, one W_I word for beam 1, element 2 would overwrite beam 1's D, R and W of all
       three elements.
     - medium
     - One gate for each field group of one beam and element (D_FRAC, D_INT with the rate sign,
       R_LOW, W_I, W_Q: 60 gates a partition), opened by the registered word strobe and address.
       A BEAM_OFF word opens none.
     - the bench's reload and workload runs, the partition's unit bench with stray bus values,
       equivalence, mutants on the enables
     - passes: the twelve bench runs, the unit bench with stray bus values (it fails on a gate that
       opens without the strobe or on its inverse), equivalence of both levels; two survivors in
       the gates remain, stated in the verification plan
   * - P3
     - Lifting release 1.2's lock also unlocks the two design descriptions, which hold the bench's
       runs, plusargs and clock period, and a power window of one line would change the measured
       power without touching a locked file.
     - high
     - Both design descriptions are locked with the bench, release 1.4 adds no RTL file, power
       comes from the whole workload run, which the configurations name, and the release run's
       workload end time equals release 1.3's.
     - sign-off's lock and bench checks, and bench_workload_end_ns against release 1.3's
       53,431 ns
     - passes in the release 1.4 run: sign-off's lock check with the bench and both descriptions
       locked, the bench 17 of 17 at the top, and bench_workload_end_ns 53,431 ns
   * - P4
     - Gating the spare flops with a tie-low enable leaves all 630 unclocked in func: the skew
       script and the floorplan check fail, the tree builder does not balance them, and a later
       metal-only use clocks the flop a gate delay behind its neighbours, for about 1.4 mW.
     - medium
     - Dropped. No spare flop is gated.
     - the floorplan check's spare rules and the skew script on the new layout
     - passes in the release 1.4 run: the floorplan check's spare rules at both levels and the skew
       script (0.452 ns slow at most), with every spare flop on the balanced tree
   * - P5
     - Downsizing after routing on setup slack alone speeds up the driver's other paths at the
       fast corner, where the top's hold is +0.019 ns, and a resize moves pins and reroutes its
       nets, for about 1 mW of leakage that is negligible at 25 C.
     - medium
     - Dropped. No cell is resized after routing.
     - sign-off timing in both modes at both corners, flat timing, hold-buffer share
     - passes in the release 1.4 run: sign-off timing in both modes at every corner (hold +0.068 ns
       partition, +0.021 ns top), flat timing (+0.023 ns hold, fast), hold buffers 0.136% and
       1.543%
   * - G1
     - dbf_part and dbf_part_160 are signed off on one GDS. With no report named, each top's levels
       check and power take the newest partition run: the 150 MHz top would count each partition
       at its 160 MHz power (47.46 against 44.67 mW on this layout, 11 mW for the block) and stay
       open while dbf_part_160 is open; in the other order the 160 MHz top would count the
       partitions 11 mW low.
     - high
     - Each top's configuration names its own grade's partition run as the macro's report
       (build/signoff/dbf_part/report.json and build/signoff/dbf_part_160/report.json).
     - both tops' levels and power checks in the release run; the power of each grade in the record
     - passes in the release 1.5 run: the 150 MHz top's levels check reads
       build/signoff/dbf_part/report.json and counts each partition at 44.67 mW (195.67 mW, goal
       met), the 160 MHz top reads dbf_part_160's and counts 47.46 mW (207.90 mW)
   * - G2
     - The power check runs the workload at the SDC's period within 1%, and the bench runs at
       6.666 ns unless told otherwise, more than 1.01 x 6.25 ns, so both 160 MHz power checks fail.
     - medium
     - The 160 MHz configurations run the workload with +period_ns=6.25, written by the
       constraints' generator from the grade's period; its end time differs from 53,431 ns, which
       only the 150 MHz goal refers to.
     - power checks of dbf_part_160 and dbf_top_160
     - passes in the release 1.5 run: both 160 MHz power checks ran the workload at 6.25 ns
       (47.46 and 207.90 mW); the bench's workload still ends at 53,431 ns
   * - G3
     - The floorplan sizes the partition from the synthesized netlist at 62% and stops above the
       frozen height. Release 1.4 fills 60.63% of the 1,315,219 µm² core, so synthesis at 160 MHz
       may grow by only about 18,000 µm² before the flow stops; placed utilization has no limit.
     - medium
     - The flow checks the synthesized cells against 526,600 µm² a partition before the floorplan
       (PART_SYNTH_CELL_BUDGET), and upsizing and buffering for 160 MHz come after placement.
     - the flow's check after synthesis; the floorplan check and the area script in the release run
     - passes in the release 1.5 run: 511,417 µm² of synthesized cells, 15,183 µm² under the
       budget; 60.85% at the floorplan in the frozen outline, area script and floorplan check pass;
       CI sees the check fail on a budget of 500,000 µm²
   * - G4
     - Each delay RAM is also where clk_qtr meets clk_bf (the write index reaches B_ADDR), and
       release 1.0 showed B_CLK 0.593 ns ahead of that register, so a further 0.3 ns of lead for
       the read would give about 0.89 ns against 0.6.
     - medium
     - Any lead is capped at 0.6 ns less the worst clk_qtr-to-B_CLK skew at that RAM, measured on
       release 1.4's layout at both grades; where nothing is left, the read closes by placement.
     - scripts/sta/ram_skew.py at both grades on release 1.4 and on the release run, at every RAM
     - passes: on release 1.4 the worst skew is +0.288 ns slow and +0.121 ns fast at both grades,
       leaving 0.31 ns; no lead was added, and on the release run B_CLK is 0.18 to 0.23 ns ahead of
       its B_DOUT registers as the tree left it, within the cap at every RAM (skew +0.340 ns at
       most)
   * - G5
     - The plan chose 160 over 165 MHz from the RAM read, but its own figures leave 0.04 to 0.26 ns
       at 160 MHz without a lead, so the argument did not follow.
     - low
     - The grade follows from the converters' 40 MS/s; the RAM read keeps its margin at that grade
       with no lead counted.
     - the baseline of release 1.4 at 160 MHz, RAM read class, and the release run's classes
     - passes: the RAM read class had +0.166 ns at 160 MHz on release 1.4 with no lead and has
       +0.275 ns on the release run (runs/speed_1_5.rst)

Budgets
-------

The trial synthesis set E = 3, and the first floorplan placed an L of 6.921 mm² against the
limit of 7 mm² (First placement of both levels at E = 3). The fallback floorplan that the top
uses measures 6.898 mm² in the area script, and the partition's outline of 1,510.08 µm by
880.74 µm, which 62% starting utilization gave at RTL freeze, holds 61.79%. The statuses name the
run that gave them. The release run is ``make signoff`` on a clean checkout, with the project's
scripts on its output (runs/closure.rst).
