Hand-off set and standard SDC
=============================

``make handoff`` collects both levels in ``build/handoff``. Each of dbf_part and dbf_top gets the
router's database and its DEF, GDS, LEF, netlist, Liberty and SPEF at the slow, typical and fast
corners, and SDC for func and shift. The converter block's abstract and pin order go to
``converter/``, and the crossing report goes with the top. The SPEF is the sign-off command's own
extraction, the nominal one with its capacitance unit scaled by 1.12 at slow and 0.88 at fast. It is
taken only from a sign-off run whose report lists the level's DEF with the digest that the DEF has
now, because a rebuilt layout renames nets and the old parasitics no longer fit its netlist.

Standard SDC
------------

Every SDC of both levels sources the sign-off command's ``/opt/signoff/sdc.tcl`` and counts its
port budgets from ``at_mean_arrival``, which a timer without that installation cannot read.
``scripts/handoff/resolve_sdc.tcl`` loads the routed netlist with the extracted parasitics of all
three corners in one OpenSTA session and runs the source command by command. Each result of
``at_mean_arrival`` is written as the words that it gave (``-clock CLK -reference_pin [get_pins
{PIN}]``), and each result of ``mean_clock_arrival`` as its number. Because the procedure
propagates every clock before it measures, the written file sets ``set_propagated_clock`` on those
clocks at the same place. Comments and all other commands are copied unchanged. Any other use of
the procedures stops the run, for example an index into their result, a variable used without
``{*}``, a call with variable arguments or another sourced file. The first lines of each written
file name the script, the source file and the commit.

With all corners loaded, ``at_mean_arrival`` takes the register that stands nearest the mean
arrival at every corner, so one reference pin serves all three. Sign-off measures one corner a
session and may take another register at each. The chosen pins stood this far from each corner's
mean:

.. list-table::
   :header-rows: 1

   * - SDC
     - Clock
     - Reference pin
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - dbf_part func
     - clk_bf
     - ``g_element[1].u_farrow.g_part[1].k1[7]$_DFF_PN0_/CLK``
     - +1.0
     - -1.1
     - +0.3
   * - dbf_part func
     - clk_qtr
     - ``u_part_write.write_index[4]$_DFFE_PN0P_/CLK``
     - +13.5
     - +9.1
     - +6.6
   * - dbf_part shift
     - scan_clk
     - ``g_element[1].u_farrow.g_part[1].k1_term3[5]$_DFF_PN0_/CLK``
     - +1.3
     - -1.0
     - +0.3
   * - dbf_top func
     - pclk
     - ``u_apb_slave.access_wdata[2]$_DFFE_PP_/CLK``
     - -0.4
     - -0.6
     - -0.8
   * - dbf_top func
     - clk_bf
     - ``u_beam_out.hold_odd[18]$_DFFE_PP0P_/CLK``
     - -1.1
     - -7.5
     - -9.7
   * - dbf_top shift
     - scan_clk
     - ``u_cnv_in.elem_data[4]$_DFF_P_/CLK``
     - -0.9
     - +0.6
     - +0.8

Check in a fresh session
------------------------

``scripts/handoff/check_sdc.tcl`` reads each hand-off SDC in a new OpenSTA session for each corner,
with the hand-off netlist and SPEF, the hand-off Liberty of the partition and the kit's cell and
RAM views (the RAMs' fast view is at -55 C). The top is read with its four partitions by their
Liberty views, not by their netlists. Corners get separate sessions as in sign-off, because with
several corners loaded the timer gives a generated clock another corner's latency up to its
divider. The check passes when all four of these hold:

.. list-table::
   :header-rows: 1

   * - Result
     - Condition
   * - load
     - reading the views, netlist and parasitics gives no warning or error
   * - read
     - ``read_sdc`` of the hand-off SDC gives no warning or error
   * - check_setup
     - ``check_setup -verbose`` prints nothing
   * - same
     - ``write_sdc`` of this session equals, line for line, ``write_sdc`` of the resolving session
       after it ran the source with the arrival procedures

Each session also prints the worst setup and hold slack of its corner, which is not judged.
``make handoff-cases`` runs the check on the partition with one fault added from
``tests/cases/handoff_*.sdc`` and the resolution on a source that it must refuse, and passes only
when each case fails with the fault on its ``breaks:`` line.

Run
---

The run was made on commit 8701eb2 with these scripts, on the layouts that stood in ``build/pnr``
after the rebuild of both levels on the converter timing of 642ae90 and the clock inverter of
6769edb. The last whole sign-off runs in ``build/signoff/dbf_part`` and ``build/signoff/dbf_top``
were of the layouts before that rebuild, so their parasitics were refused. The SPEF came instead
from two sign-off runs limited to timing on the same DEFs (``build/signoff/q_part_timing`` and
``build/signoff/q_top_slack``, verdict PARTIAL). The layout files were held as they stood, so
that make rebuilt nothing in ``build/pnr``:

.. code-block:: text

   make -k -o build/pnr/part/final.odb -o build/pnr/part/final.def ... -o build/pnr/top/cnv_pin_order.txt \
     PART_SIGNOFF=build/signoff/q_part_timing TOP_SIGNOFF=build/signoff/q_top_slack handoff
   make ... handoff-cases

The resolution and the checks took 3 minutes with two threads. Every session read its views, netlist and parasitics
without a warning, every hand-off SDC read without a warning, and every written constraint set
equalled the source's. check_setup was clean for three of the four SDC at every corner.

.. list-table::
   :header-rows: 1

   * - SDC
     - Commands
     - load, read, same
     - check_setup
   * - dbf_part func
     - 23
     - pass at 3 corners
     - clean at 3 corners
   * - dbf_part shift
     - 15
     - pass at 3 corners
     - clean at 3 corners
   * - dbf_top func
     - 44
     - pass at 3 corners
     - 3 warnings at each corner
   * - dbf_top shift
     - 17
     - pass at 3 corners
     - clean at 3 corners

.. code-block:: text

   check build/handoff/dbf_top/dbf_top_func.sdc at slow_1p08V_125C in a fresh session
   PASS load: 0 warnings or errors while reading the views, netlist and parasitics
   PASS read: 44 commands, 0 warnings or errors
     Warning: There are 3 input ports missing set_input_delay.
       presetn
       rst_n
       scan_clk
     Warning: There are 2 output ports missing set_output_delay.
       beam_clk
       cnv_clk
     Warning: There are 2 unconstrained endpoints.
       beam_clk
       cnv_clk
   FAIL check_setup: 3 warnings
   PASS same: 1219 lines written back, 0 differ from the source's

The hand-off SDC timed each level as sign-off timed it on the same layout and parasitics. The
differences stay within the reference pins' offsets from the mean.

.. list-table:: Worst slack in ns, hand-off SDC in a fresh session against sign-off
   :header-rows: 1

   * - Level and mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - dbf_part func
     - slow
     - 0.480
     - 0.480
     - 0.163
     - 0.165
   * - dbf_part func
     - typical
     - 1.302
     - 1.301
     - 0.162
     - 0.162
   * - dbf_part func
     - fast
     - 1.717
     - 1.716
     - 0.088
     - 0.088
   * - dbf_part shift
     - slow
     - 26.141
     - 26.142
     - 0.128
     - 0.127
   * - dbf_part shift
     - typical
     - 27.157
     - 27.155
     - 0.071
     - 0.072
   * - dbf_part shift
     - fast
     - 27.715
     - 27.715
     - 0.030
     - 0.030
   * - dbf_top func
     - slow
     - 0.105
     - 0.100
     - 0.365
     - 0.365
   * - dbf_top func
     - typical
     - 1.958
     - 1.946
     - 0.188
     - 0.188
   * - dbf_top func
     - fast
     - 2.425
     - 2.425
     - 0.084
     - 0.084
   * - dbf_top shift
     - slow
     - 8.249
     - 8.253
     - 0.241
     - 0.245
   * - dbf_top shift
     - typical
     - 8.429
     - 8.430
     - 0.136
     - 0.137
   * - dbf_top shift
     - fast
     - 8.544
     - 8.545
     - 0.084
     - 0.084

The four cases each failed with their own fault (``resolve``, ``same``, ``check_setup``,
``read``). The load check was also seen to fail once, on the partition's netlist with the SPEF
of the layout before the rebuild (76,924 warnings of nets and pins not found).

What failed and what was not checked
------------------------------------

The top's func SDC does not give a clean check_setup, so ``make handoff`` stops there and writes
no ``SHA256SUMS``. The items stand in the source constraints, since the written set equals the
source's. rst_n and presetn are bounded by ``set_max_delay`` alone and have no input delay,
scan_clk has none in func, and the forwarded clock ports beam_clk and cnv_clk have no output delay.
Sign-off's own check of constrained ports accepts all five, while a timer's plain check_setup does
not. The func constraints of 107403c, which the last whole sign-off of the top judged, gave the same
three warnings on that layout. The fix belongs in ``constraints/dbf_top_func.sdc``.

The converter block's abstract and pin order were not handed over. The rebuilt top folder holds
neither file, and their target writes into the layout folder, which this run left untouched. The
flow's own script, run on a copy of the routed top in a scratch folder, wrote an abstract with 194
pins.

The router's database was copied but cannot be read by OpenROAD 26Q2 (incompatible database
schema revision 0.139 > 0.129), so the DEF is the portable form. GDS, LEF and DEF were copied and
not read, and neither were the top's own Liberty views. The crossing report is
``runs/crossings.rst`` as committed, from the routed top before the rebuild, and was not run
again on this layout. Pin names are written as OpenSTA writes them, inside braces with the
brackets of bus and generate names unescaped, and no other timer was tried.

With the constraints of 8701eb2 on the layouts of the last whole sign-off runs, the top's func
SDC also gave ``Warning 1062: generated clock clk_half_beam source pin beam_clk missing paths from
master clock clk_bf``, because the beam_clk register had no inverted clock before 6769edb. The
hand-off of a layout must therefore be made with the constraints that it was built with.
