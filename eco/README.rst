Release 1.3 ECO
===============

Release 1.3 answers PSLVERR on every APB access to an unmapped address and reads revision 0x03.
It is a metal-only change of release 1.2's routed top: the same cells in the same places, fill
included, with new wiring on Metal1 to Metal4 and Via1 to Via3 alone. The partition is release
1.2's. rtl/, constraints/ and flow/ stay release 1.2's, so ``make`` rebuilds release 1.2's
databases first and the ECO works on them.

Patch
-----

``unmapped_error.patch`` applies to a copy of the sources under ``build/eco/tree``. It changes
apb_slave (the decode of the held address and error_state at the finish of a request) and the
revision in regs, the reference model, every generated case that reads ID, the bench, the
four-state reset check and the top's unit bench. ``design_json.py`` writes the design description
of the copy.

Stage
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - What it does
   * - ``make eco-synth``
     - synthesizes the patched sources as the flow does (the reference of sign-off and of the
       equivalence step), and again with the spare groups' gate types as the only logic cells
   * - ``make eco-patch``
     - ``scripts/eco_patch.py`` simulates that second netlist against release 1.2's routed
       netlist on 65,536 random patterns of the registers, macros and ports, which pair by name.
       The register whose next state differs is u_apb_slave.error_state. Its old next state is
       kept behind a mux whose select and value come from the new netlist, since that copies
       fewer gates than its whole new cone, and every net of the new cone whose value a routed
       net carries is taken from the layout. The revision tie cells whose loads moved from one
       cell to its twin are a tie move.
   * - ``eco_bind.tcl``
     - lists the layers of every touched net in release 1.2's database, binds each gate of the
       patch, after the gates that drive it, to the unused spare of its type nearest to its
       inputs and to error_state, and connects pins only. A spare is unused while its inputs are
       on its own group's tie nets and its output is open. A net that gains a load takes it at
       the copy of its value (behind a buffer or not) with a pin nearest to the gate, and keeps its
       wiring. A net that loses a pin must lie below Metal5 and is routed again. The spares of
       ``blocked_spares.tsv`` are passed over, and the binding must equal ``used_spares.tsv``.
   * - ``eco_route.tcl``
     - reads the bound DEF in a scratch session and holds every other net as special wiring of
       its own shapes. A tapped net is held too, and each of its new loads goes to a branch net
       whose pin is the tapped net's wire segment on Metal2 to Metal4 nearest to it, among the
       segments that reach the driver below Metal5, so a gate never sees a long wire before its
       driver's diffusion. The new nets, the nets that lost a pin and the branches are routed on
       Metal2 to Metal4.
   * - ``splice_def.py``
     - writes ``eco.def``: release 1.2's text for every other net, the components and the special
       nets (each checked byte for byte), the scratch session's wiring for the nets routed again,
       and each tapped net's own wiring with its branches appended. New wiring on any layer above
       Metal4 or Via3 fails the step.
   * - ``eco_report.tcl``
     - reads ``eco.def``, counts the router's markers and the antenna ratios, writes the netlist
       and each corner's extraction, and reports the new paths at both corners in func and in
       shift
   * - ``make eco-gds``, ``make eco-masks``
     - the GDS, and the layer-by-layer comparison with release 1.2's top GDS

Checks
------

``make check-floorplan-eco`` reads the ECO's DEF with ``used_spares.tsv``: each used spare has its
output connected and each input on a new signal or on a tie net of its own group at the listed
value, every other spare keeps release 1.2's rules, the revision is the one that the patched RTL
sets, and the reach over the unused spares is stated for each type. Its cases in
``tests/cases/eco`` each break one rule. ``make check-route-eco`` holds the router's markers to
those that release 1.2's DEF, read the same way, already has. ``make equiv-eco`` proves the ECO's
netlist equal to the patched RTL, ``make scan-shift-eco`` shifts through every chain of it, and
``signoff/dbf_top_eco.toml`` signs it off with a [frozen] table that keeps the base layers and
every layer above Metal4.
