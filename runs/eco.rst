Release 1.1 ECO: WEIGHT_ERR
===========================

Release 1.1 adds STATUS[23:20] WEIGHT_ERR as a functional ECO on release 1.0's routed top
(commit 373aa8a). rtl/, constraints/ and flow/ stay as released, so ``make`` still rebuilds release
1.0's databases byte for byte. The change is eco/weight_err.patch, which make applies to a copy of
the sources under build/eco/tree. The patched RTL is synthesized like release 1.0's top. A script
then finds what the routed netlist lacks, scripts/eco_plan.py places it on the routed layout, and
eco/eco_top.tcl and eco/eco_shift.tcl carry it out on release 1.0's routed database. The
partitions are not touched.

How the patch is found
----------------------

Registers, RAMs, partitions and ports pair by name between the new synthesis and the routed
netlist. Both netlists are simulated on the same 65,536 random values of those, with scan_en and
scan_mode at 0. A net of the new netlist is taken from the layout where a routed net has its
value, or, for a net that is 1 or 0 in fewer than 24 patterns, where the two cones are equal over
all values of their inputs (up to 18). Any net that reads a new register is new logic however its
values compare, because an address decode hides a changed read path from random patterns. Gates
are copied from the new netlist only where no routed net carries their function, and equivalence
of the final netlist with the patched RTL checks the result.

A net at its fanout limit of 8 hands its load nearest the new cell to a new buffer, which also
drives the new cell, so no placed cell changes size. Each new flop is a scan flop on a clock leaf
of its own tree near its logic, and is stitched into its chain just ahead of a flop on the same
leaf, so the chains gain no change of clock tree and no lockup latch.

Trial runs
----------

The trials were judged on the flow's own report of the routed ECO (extracted wires, slow and fast
corner copies) and, for the last, on quick sign-off runs of single checks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Cells added
     - Flow's worst setup, hold (ns)
     - Finding
   * - 1, 4,096 patterns, WEIGHT_ERR in the STATUS case of the read multiplexer
     - 73 gates, 10 flops, 3 buffers
     - 86
     - +0.07 at u_regs.access_rdata[22], +0.04
     - synthesis had folded the new bits into the multiplexer's priority chain, and rare read
       terms matched nothing, so a 17-gate copy of bit 22's chain was placed around the old one
   * - 2, WEIGHT_ERR applied after the read multiplexer in the patched RTL
     - 78 gates, 10 flops, 2 buffers
     - 90
     - +0.34, +0.04
     - the old read terms were still rare at 4,096 patterns and were copied
   * - 3, 65,536 patterns
     - 57 gates, 10 flops, 1 buffer
     - 68
     - +0.53, +0.04
     - sign-off's quick runs: setup +0.588 ns, hold +0.043 ns, cells moved 0, cells added 68,
       nets rerouted 242; equivalence, placement, routing and antennas pass

Release 1.0's flow reports +0.80 ns setup and +0.04 ns hold on the same report, and sign-off
gave +0.593 and +0.043 ns. No trial needed a hold buffer in func or in shift. The goals in
signoff/dbf_top_eco.toml allow a quarter over trial 3: at most 85 cells added and 302 nets
rerouted, with no cell moved.

The layout of trial 3 is the released one. Between trial 3 and the release, the ECO's hold repair
moved from the router's own repair command to OpenROAD's, with the same result of no hold buffer.

.. list-table:: ECO stage, before and after (the flow's report)
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Release 1.1 top
   * - worst setup, func (flow's report)
     - +0.80 ns
     - +0.53 ns, at u_regs.access_rdata[22]
   * - worst hold, func (flow's report)
     - +0.04 ns
     - +0.04 ns
   * - worst hold, shift (flow's report)
     - +0.02 ns
     - +0.02 ns
   * - cells added, hold buffers among them
     - not applicable
     - 68, 0
   * - fillers removed, under the new cells only
     - not applicable
     - 332
   * - router markers, DRC of the router's check
     - 0
     - 0
   * - top chains
     - 722, 722, 722, 722
     - 724, 724, 725, 725

.. image:: pictures/dbf_top_eco.png
   :width: 480

The picture shows the area of the patch (3,306 to 3,820 µm by 1,100 to 1,603 µm) with every cell
that the ECO added in red: the flags' flops and gates beside steer's taper stage and job flags,
and the read path of STATUS[23:20] beside regs.

The release run
---------------

A first clean run at commit e2600c9 passed the partition (SIGNOFF PASS, 29 checks) and failed the
ECO's top on parasitics (45 nets with partial parasitics), power and IR drop (the parasitics do
not fit the layout, net u_steer.weight_set\[2\]$_DFF_PP0_ not found). The ECO had created its cells
under names with bare brackets, where the database keeps them escaped, so the DEF named the new
registers unlike the netlist. The run was stopped. The cells are now created under escaped names
(commit eb8c742), and a quick run of the parasitics, power and IR checks then passed.

A second clean run, on a checkout of commit eb8c742, is the release run of release 1.1. ``make
signoff`` rebuilt release 1.0's partition and top (both GDS byte for byte as released, partition
sha256 8a925ffb...), synthesized the patched RTL, ran the ECO and passed both sign-off runs and
every project script:

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed, 93 s
    PASS  drc          3 of 3 items passed, 5257 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Release 1.0 and release 1.1 tops (sign-off and the project's scripts)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - sign-off setup, hold (worst of every mode and corner)
     - +0.593, +0.043 ns
     - +0.588, +0.043 ns
   * - cells as placed, partitions aside
     - 21,786
     - 21,854 (68 added, none moved, removed or resized)
   * - nets rerouted
     - not applicable
     - 242 (goal 302)
   * - power with the partitions, IR drop of the top
     - 235.3 mW, 0.141%
     - 235.4 mW, 0.144%
   * - flat timing, func slow setup and hold, fast hold
     - +0.385, +0.237, +0.032 ns
     - +0.385, +0.240, +0.032 ns
   * - largest skew within a clock, slow and fast
     - 0.378 ns (clk_bf), 0.194 ns (clk_qtr)
     - 0.452 ns (clk_bf), 0.194 ns (clk_qtr)
   * - framer window before, after beam_clk (slow)
     - 9.547, 2.924 ns
     - 9.549, 2.922 ns
   * - converter accepts, after cnv_clk (slow)
     - −1.563 to +23.816 ns
     - −1.743 to +23.615 ns
   * - hold buffers, top
     - 1.756%
     - 1.751% (no hold buffer added, more cell area)
   * - coverage of lines and branches, mutants
     - 99.6%, 99.6%; 27 of 30, 19 of 20
     - 99.63%, 99.56%; 27 of 30, 19 of 20
   * - scan chains of the top, all flops
     - 722 each, 22,836
     - 724, 724, 725, 725, 22,846

The mutants are drawn anew over the patched RTL. None of release 1.1's survivors lies in the new
logic: they are registers of the partition without a reset and one element select of part_ctrl,
as in release 1.0.

``make handoff`` in the same checkout then built release 1.1's set, the ECO's top with release
1.0's partition. Every hand-off SDC of both levels read back in a fresh session at each corner
with no warning, the same constraints as its source and no check_setup finding outside the listed
set (48 PASS lines), and the hand-off slack of the ECO's top in func was +0.591 / +0.226 ns at the
slow corner and +2.399 / +0.055 ns at the fast corner (setup / hold). CI on a clean checkout of
eb8c742, with the ECO, its equivalence, its floorplan-rules and scan checks and sign-off's lock,
design, bench, mutants and coverage checks of the ECO's configuration added, passed in 28 minutes
while the release run shared the machine.

Noticed and left open. clk_bf's skew rose from 0.378 to 0.452 ns at the slow corner, inside the
0.6 ns target. Two clk_bf leaves each took a WEIGHT_ERR flop that its logic placed far from the
leaf's buffer, and the arrival at the other sinks of those leaves (traj_held of regs) rose by up
to 0.117 ns, while the earliest sink stayed. The ECO chooses each new flop's clock leaf by its
logic's place and not the leaf buffer's reach. Sign-off's clocks and hold checks pass with it.
The ECO's equivalence rests on the equivalence checker's proof of the ECO's netlist against the
patched RTL (sign-off's equiv and ``make equiv-eco``), not on the patch finder, whose matches on
random values alone could in principle pair two nets that differ in fewer than 1 in 65,536 input
patterns.
