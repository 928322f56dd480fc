Release 1.3: bus error on unmapped addresses, by metal-only ECO
===============================================================

Release 1.3 ends every APB access to an unmapped address with PSLVERR and reads revision 0x03. It
is a metal-only change of release 1.2's routed top (eco/README.rst). The release run is ``make
signoff`` on a clean checkout of commit 9e537d3, which lays out release 1.2's two levels, makes the
ECO on the top and signs off the partition and the ECO's top.

Patch
-----

The spare-mapped synthesis of the patched sources differs from release 1.2's routed netlist in one
register's next state, u_apb_slave.error_state, and in revision bit 0, a tie move from
``u_regs.g_revision[0].u_bit.u_low`` to ``u_high``. Copying error_state's whole new cone took 29
gates and tapped the psel and penable port nets, so the patch keeps the old next state (_14593_)
behind a mux whose select is a net of the layout (_13047_) and whose value is the new decode. That
takes 25 gates: 9 nand2, 6 nor2, 4 a21oi, 3 inv, 2 o21ai and 1 mux2. The decode alone is 24 gates,
more than the plan's 19, because the mapping onto the spare types alone has no nand3 or nor3.

Binding and routing
-------------------

Each gate took the nearest unused spare of its type, 43 to 274 µm from the middle of its inputs
and error_state. The gates lie in five groups (g050, g070, g071, g078, g083) in the 40 µm channel between u_part1
and u_part3 and in the top region below it. On the first binding the router found no access to the
output of spare_top_g078_mux2_0 with every other wire held, so that spare stands in
eco/blocked_spares.tsv and the mux took spare_top_g070_mux2_0.

The layer listing before binding found 12 of the 16 tapped nets (access_addr bits, state,
u_core_reset_sync.q, _13047_) with wire on Metal5, and every net that loses a pin (error_state's
old D net, the revision ties and the used groups' tie nets) on Metal1 to Metal3. A first routing
with the tapped nets kept as ordinary wiring showed two faults: the router took every net with
wire above its top layer as unrouted and routed it anew, and with TopMetal1 allowed it drew the
branches on Metal5 and TopMetal1. The tapped nets are therefore held as special wiring too, and
each new load goes to a branch net whose pin is a segment of the tapped net on Metal2 to Metal4. A
branch onto a 343 µm Metal4 segment of net5166 then broke the antenna ratio (300 against 200) at
the new gate, because that segment reaches its driver only through Metal5, and branches now join
only segments that reach the driver below Metal5. A branch that the router laid along its own pin
segment was dropped by the splice, where the router's check had counted it as an overlap.

The scratch session held 23,467 nets and routed 44 nets and 23 branches in about 3 s, with no
violation left. The spliced layout has 44 nets routed again or new and 16 tapped, keeps every
other net, the components and the special nets byte for byte, and has no new wire above Metal4 or
Via3. The router's check reads 194 markers in it, the same 194 (port wires against the die's notch)
that release 1.2's DEF gives when read the same way, and no antenna violation.

.. image:: pictures/dbf_top_eco_1_3.png
   :width: 360

Used spares in red, unused spares in blue, error_state in orange, and the new wiring in blue
(Metal2), green (Metal3) and purple (Metal4).

New paths
---------

.. list-table:: Worst slack into error_state through the patch (the stage's report, flow extraction)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - func
     - +7.17 ns
     - +9.24 ns
     - +1.31 ns
     - +0.45 ns
   * - shift
     - +25.67 ns
     - +27.71 ns
     - +1.22 ns
     - +0.38 ns

No repair was needed, so no spare buffer or inverter was used for timing.

Masks
-----

``make eco-masks`` found Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed and every
other layer the same as release 1.2's top GDS (integration notes, Release 1.3):

::

    Metal2                    10/0      313355    313601     712      211  new
    Metal3                    30/0      167909    168148     702      139  new
    Metal4                    50/0       41103     41186     175        0  new
    Via4                      66/0          70        70       0        0  same
    Metal5                    67/0       33207     33207       0        0  same
    TopMetal1                126/0        2013      2013       0        0  same
    layers that differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4

Release run
-----------

A first ``make signoff`` on a clean checkout of 4e28d9c signed off the partition, but on the ECO's
top the size, equiv and gatesim checks stopped with ``files.synth: there is no file
build/eco/synth/synth.v``, because the target built only the spare-mapped synthesis that the ECO
stage reads. Every other check that had finished passed, LVS included, and the run was stopped
during DRC. 9e537d3 adds the patched sources' synthesis to the target.

``make signoff`` on a clean checkout of 9e537d3 (build folder empty) laid out release 1.2's two
levels, made the ECO on the top (its DEF equals the working tree's byte for byte), and ended in
SIGNOFF PASS on the partition and on the ECO's top. Every project script passed. It took 2 h 14 min
in all, the top's DRC 5,885 s of it.

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       12 of 12 items passed, 146 s
    PASS  lvs          11 of 11 items passed, 550 s
    PASS  drc          3 of 3 items passed, 5885 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: rebuilt, faults, record
    ok   used spares: 25 of 25 listed spares wired as listed: 4 a21oi, 3 inv, 1 mux2, 9 nand2, 6 nor2, 2 o21ai
    ok   revision ties: 8 revision bits of 8, value 0x03 as build/eco/tree/rtl/regs.sv sets it
    note router_drc: 194 markers, of which 194 are in the start layout's 194
    Verdict: EQUIVALENT (exit 0)
    scan shift top: 761375 cells, 20 chains, 23476 flops on them
    ok   shift_fast hold: WNS +0.019 ns against +0.000 ns
    layers that differ: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4

The frozen check kept base_layers, placement, pins, pin_order, outline, ports and the layers
Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 with 0 changes each, and the goals held
cells added, removed, resized and moved at 0 and nets rerouted at 60 of 80. ``make handoff`` on the
same build passed every SDC at every corner and put the mask list in the set.

.. list-table:: Release 1.3's top against release 1.2's (sign-off and the project's scripts)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cells as placed
     - 23,782
     - 23,782 (0 added, removed, resized or moved)
   * - worst setup / hold, sign-off
     - +0.243 / +0.019 ns
     - +0.242 / +0.019 ns
   * - flat setup / hold, func slow and fast
     - +0.369 / +0.019 ns
     - +0.369 / +0.019 ns
   * - skew, slow / fast (at most)
     - 0.446 / 0.233 ns
     - 0.446 / 0.233 ns
   * - insertion, slow / fast (at most)
     - 3.067 / 1.355 ns
     - 3.067 / 1.355 ns
   * - power with the partitions
     - 245.31 mW
     - 245.32 mW
   * - static IR drop
     - 0.180%
     - 0.180%
   * - hold-buffer share
     - 1.344%
     - 1.344%
   * - wire / vias
     - 2,107,427 µm / 185,892
     - 2,115,042 µm / 186,239
   * - nets rerouted
     - -
     - 60 (44 new or routed again, 16 tapped)
   * - masks that differ
     - -
     - Metal1 to Metal4, Via1 to Via3
   * - unused spares, worst reach
     - all 95 groups, 137.3 µm
     - 25 gates used, 292.7 µm (a21oi) around apb_slave, 127.0 µm for the types left whole

Left open as in release 1.2: sign-off's DRC leaves density out, and the hand-off .odb is the
router's own format.
