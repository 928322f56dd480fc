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
mean in the release run:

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
     - ``u_window_reader.g_bank[1].window_bank[48]$_DFF_PN0_/CLK``
     - -1.4
     - +1.5
     - -1.1
   * - dbf_part func
     - clk_qtr
     - ``u_part_write.write_index[2]$_DFFE_PN0P_/CLK``
     - +12.3
     - +7.8
     - +5.3
   * - dbf_part shift
     - scan_clk
     - ``u_window_reader.g_bank[1].window_bank[3]$_DFF_PN0_/CLK``
     - -1.4
     - +1.2
     - -1.5
   * - dbf_top func
     - pclk
     - ``u_apb_slave.read_data[0]$_DFFE_PP_/CLK``
     - +0.2
     - -0.5
     - -0.1
   * - dbf_top func
     - clk_bf
     - ``u_regs.command_addr[9]$_DFFE_PP_/CLK``
     - +1.4
     - +0.1
     - -1.7
   * - dbf_top shift
     - scan_clk
     - ``u_steer.traj_rdata[33]$_DFFE_PP_/CLK``
     - +1.1
     - -0.9
     - +0.1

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
     - ``check_setup -verbose`` reports no finding beyond those that
       ``scripts/handoff/check_setup_expected.tsv`` lists with their reasons, and every listed
       finding appears
   * - same
     - ``write_sdc`` of this session equals, line for line, ``write_sdc`` of the resolving session
       after it ran the source with the arrival procedures

Each session also prints the worst setup and hold slack of its corner, which is not judged.
``make handoff-cases`` runs the check on the partition with one fault added from
``tests/cases/handoff_*.sdc`` and the resolution on a source that it must refuse, and passes only
when each case fails with the fault on its ``breaks:`` line.

Run
---

The run was made with ``make handoff`` on the checkout of the release run (runs/closure.rst) at
commit 1c28348, after its sign-off of both levels, so the SPEF is that of the signed-off DEFs.
``make handoff-cases`` ran on the same output.

The hand-off of both levels, with the top's timing views, the resolution and the twelve checks,
took about nine minutes on two threads. Every session read its views, netlist and parasitics without a warning,
every hand-off SDC read without a warning, every written constraint set equalled the source's,
and check_setup gave only the listed findings. The top's func SDC has seven of them at each
corner: rst_n and presetn are bounded by ``set_max_delay`` alone and have no input delay, scan_clk
is no clock in func, and the forwarded clock ports beam_clk and cnv_clk are clock sources with
no output delay. Sign-off's own check of constrained ports accepts all of them.

.. code-block:: text

   check build/handoff/dbf_top/dbf_top_func.sdc at slow_1p08V_125C in a fresh session
   PASS load: 0 warnings or errors while reading the views, netlist and parasitics
   PASS read: 44 commands, 0 warnings or errors
     expected: input ports missing set_input_delay: presetn
     expected: input ports missing set_input_delay: rst_n
     expected: input ports missing set_input_delay: scan_clk
     expected: output ports missing set_output_delay: beam_clk
     expected: output ports missing set_output_delay: cnv_clk
     expected: unconstrained endpoints: beam_clk
     expected: unconstrained endpoints: cnv_clk
   PASS check_setup: 7 findings, 7 of them expected, 0 faults
   PASS same: 1219 lines written back, 0 differ from the source's
   slack slow_1p08V_125C: setup 0.595 ns, hold 0.222 ns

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
     - 0.259
     - 0.258
     - 0.122
     - 0.124
   * - dbf_part func
     - typical
     - 1.273
     - 1.272
     - 0.093
     - 0.093
   * - dbf_part func
     - fast
     - 1.703
     - 1.702
     - 0.040
     - 0.040
   * - dbf_part shift
     - slow
     - 17.681
     - 17.681
     - 0.154
     - 0.156
   * - dbf_part shift
     - typical
     - 18.080
     - 18.080
     - 0.093
     - 0.093
   * - dbf_part shift
     - fast
     - 18.316
     - 18.316
     - 0.028
     - 0.030
   * - dbf_top func
     - slow
     - 0.595
     - 0.593
     - 0.222
     - 0.222
   * - dbf_top func
     - typical
     - 2.059
     - 2.059
     - 0.107
     - 0.107
   * - dbf_top func
     - fast
     - 2.398
     - 2.398
     - 0.054
     - 0.054
   * - dbf_top shift
     - slow
     - 8.394
     - 8.396
     - 0.222
     - 0.222
   * - dbf_top shift
     - typical
     - 8.544
     - 8.547
     - 0.086
     - 0.086
   * - dbf_top shift
     - fast
     - 8.600
     - 8.600
     - 0.041
     - 0.043

The four cases each failed with their own fault (``resolve``, ``same``, ``check_setup``,
``read``). The load check was seen to fail once, on the partition's netlist with the SPEF of an
earlier layout (76,924 warnings of nets and pins not found), and the check_setup list was seen to
fail on the top's func SDC before the list was written (three kinds of warning, seven findings).

What was not checked
--------------------

The router's database is copied but cannot be read by OpenROAD 26Q2 (incompatible database
schema revision 0.139 > 0.129), so the DEF is the portable form. GDS, LEF and DEF are copied and
not read here, and neither are the top's own Liberty views. Pin names are written as OpenSTA
writes them, inside braces with the brackets of bus and generate names unescaped, and no other
timer was tried. The hand-off of a layout must be made with the constraints that it was built
with: the func constraints of the release on an earlier layout, without the beam_clk inverter,
give ``Warning 1062`` (generated clock clk_half_beam missing paths from master clock clk_bf).
