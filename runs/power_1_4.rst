Release 1.4: power at the sustained workload
============================================

Release 1.3 is signed off at 245.317 mW on the bench's workload run (typical corner, func, the
whole run from 0 to 53,431 ns), of which each partition takes 55.373 mW. Release 1.4 must reach
220.8 mW or less with release 1.3's function, on a new layout of both levels.

Breakdown of release 1.3
------------------------

``make power-breakdown`` (scripts/power/breakdown.py) reads each level's sign-off folder of the
release 1.3 run: the final netlist, the typical-corner extraction, the workload's activity file,
the port loads and the macros' Liberty that sign-off's power check read. It computes the power of
every instance with the timer, sorts it by category and unit, and compares the total with
sign-off's power_mw. The partition's total is 55.373 mW and the top's 245.317 mW, both equal to
sign-off's within 0.001%. Combinational cells, which keep no module name in the flat netlist,
take the units of the registers that their outputs reach (32,029 cells in the partition), and a
clock buffer or gate is split over the units of the registers below it in proportion to their
number. Every cell has a unit.

.. list-table:: dbf_part of release 1.3, mW
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - SRAM
     - Total
   * - part_ctrl
     - 3.397
     - 4.705
     - 0.104
     - 0
     - 8.206
   * - delay_acc
     - 0.249
     - 0.815
     - 0.839
     - 0
     - 1.903
   * - window_reader
     - 1.349
     - 4.694
     - 1.664
     - 0
     - 7.707
   * - farrow
     - 5.265
     - 11.615
     - 6.316
     - 0
     - 23.196
   * - cweight
     - 1.441
     - 2.913
     - 3.618
     - 0
     - 7.972
   * - elem_sum
     - 0.560
     - 1.191
     - 0.135
     - 0
     - 1.886
   * - part_write
     - 0.063
     - 0.037
     - 0.047
     - 0
     - 0.147
   * - delay RAMs (ram_2p)
     - 0.485
     - 0.647
     - 0.077
     - 1.968
     - 3.178
   * - spare cells
     - 0.434
     - 0.742
     - 0.001
     - 0
     - 1.177
   * - total
     - 13.244
     - 27.359
     - 12.802
     - 1.968
     - 55.373

.. list-table:: dbf_top of release 1.3 (the ECO's top), mW
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - SRAM
     - Total
   * - regs
     - 2.907
     - 5.621
     - 0.024
     - 0
     - 8.552
   * - steer
     - 2.034
     - 3.245
     - 0.828
     - 0
     - 6.107
   * - trig_table
     - 0
     - 0
     - 0.036
     - 0
     - 0.036
   * - trajectory RAMs (ram_1p)
     - 0.017
     - 0
     - 0
     - 0.155
     - 0.172
   * - apb_slave
     - 0.163
     - 0.188
     - 0.010
     - 0
     - 0.361
   * - beam_sum
     - 0.743
     - 2.107
     - 0.929
     - 0
     - 3.779
   * - beam_out
     - 0.497
     - 1.005
     - 0.449
     - 0
     - 1.951
   * - clk_rst
     - 0.209
     - 0.216
     - 0.200
     - 0
     - 0.625
   * - cnv_in
     - 0.289
     - 0.450
     - 0.122
     - 0
     - 0.860
   * - spare cells
     - 0.540
     - 0.652
     - 0.001
     - 0
     - 1.193
   * - partition clock taps
     - 0.189
     - 0
     - 0
     - 0
     - 0.189
   * - top cells
     - 7.588
     - 13.483
     - 2.598
     - 0.155
     - 23.824
   * - four partitions
     -
     -
     -
     -
     - 221.493
   * - total
     -
     -
     -
     -
     - 245.317

The top's clock figure is 0.027 mW above sign-off's clock_power_mw and its logic figure as much
below, because the breakdown counts the buffers on the forwarded clocks' paths as clock network.
Fillers and taps have no power. The partitions take 90% of the total, and within each partition
the clock network and the registers take 74%.

The registers that load seldom but take every clk_bf edge, with their clock share (each clock
cell's power divided among the registers below it):

.. list-table:: Enable registers of release 1.3, mW a copy
   :header-rows: 1

   * - Group
     - Flops
     - Registers
     - Clock share
     - Total
   * - part_ctrl shadow_delay, shadow_weight, shadow_rate
     - 792
     - 4.269
     - 3.143
     - 7.412
   * - ram_2p read_data (three RAMs)
     - 96
     - 0.647
     - 0.382
     - 1.029
   * - regs cal_delay, cal_gain, cal_position
     - 780
     - 4.449
     - 2.119
     - 6.569
   * - regs command_wdata, command_addr, command_write
     - 45
     - 0.273
     - 0.241
     - 0.507
   * - regs traj_staging
     - 32
     - 0.173
     - 0.114
     - 0.288
   * - regs carrier_ratio
     - 16
     - 0.088
     - 0.049
     - 0.137
   * - regs traj_held, access_rdata
     - 64
     - 0.411
     - 0.204
     - 0.616

The window banks, delay banks and rate banks already run behind the per-beam gates, and take a
clock share of 0.15 of their register power against 0.55 to 0.75 for the groups above.

Candidates and estimates
------------------------

Each saving is estimated from the categories of the release 1.3 run alone: a group's registers
and clock share, times the share of cycles in which its gate stays closed, less the gates' own
cost. An sg13g2_slgcp_1 takes about 3.2 µW in the partition (the 16 bank gates), and with its
clock share as one sink about 7.3 µW. The shadow, calibration, TRAJ_LO and CARRIER_RATIO gates open
only on a reload word or an APB write to their field, a few hundred cycles of the run's
8,000,000, so they are taken as closed. The RAMs read in 23.7% of the cycles (B_MEN in the
activity file). A request starts in about 1% of the cycles (PENABLE's toggle rate).

.. list-table:: Candidates
   :header-rows: 1
   :widths: 26 12 62

   * - Change
     - Estimate (mW, the block)
     - Kept, and why
   * - shadow registers, 60 gates a partition
     - 27.89
     - kept: 4 x (7.412 - 60 x 0.0073)
   * - calibration table, 36 gates
     - 6.31
     - kept: 6.569 - 36 x 0.0073
   * - RAM read data, a gate and a read_done flop a RAM
     - 2.92
     - kept: 4 x (1.029 x 0.763 - 3 x 0.0073 - 3 x 0.0107)
   * - command registers of regs, gated by start
     - 0.50
     - kept: 0.507 x 0.99 - 0.0073
   * - TRAJ_LO staging and CARRIER_RATIO, a gate each
     - 0.41
     - kept: 0.288 + 0.137 - 2 x 0.0073
   * - traj_held and access_rdata
     - 0.60
     - not kept: their loads wait for traj_done of the clk_half trajectory engine, so the enable
       would not come from registers of the gate's own clock
   * - idle datapath slots (Farrow, weight, element sum, taps)
     - about 8 a partition
     - not kept: slot_valid is high in 52% of the run, so gating each stage by its slot tag would
       halve those registers' clock power, but it changes what the pipeline registers hold in idle
       slots and puts gates into the Farrow pipeline, and the changes above reach 38 mW
   * - SRAM enables, cluster size, spare flops, downsizing after routing
     - 0 to 1.4
     - not kept (design review P1, P4, P5)

The kept changes add up to 38.0 mW by this estimate, over the 30 mW that the layout waits for.

First layout
------------

The layout of both levels from main's sources after the merge of release 1.3's patch
(commit 7ac06ec), with no power change, gives the partition exactly release 1.2's layout, since
the partition's sources did not change and the flow repeats itself at a fixed thread count:
55.373 mW, as in release 1.3. The top is laid out anew with the decode in apb_slave synthesized
with the rest, and its own cells take 23.281 mW (release 1.3: 23.824). The block comes to
4 x 55.373 + 23.281 = 244.77 mW (sign-off's power check alone at each level, ``signoff run
--only power``, in which the top's figure leaves the partitions out until the partition's run
passes whole). A new layout alone therefore moved the figure by -0.55 mW, all of it at the top.

Changes
-------

The kept changes are in the RTL (specification, Register clock gates): 60 shadow gates in each
partition's part_ctrl, a read-data gate and its read_done flop in each ram_2p, and 39 gates in
regs (36 for the calibration table, one each for the command registers, TRAJ_LO staging and
CARRIER_RATIO). Synthesis gives the partition 32,164 cells and 508,503 µm² (release 1.3: 33,608
and 523,007), since the shadows' 792 hold muxes go, and the top 14,956 cells and 269,460 µm²
(15,996 and 274,614).

The first layout of the gated sources (commit f770c2e, ``signoff run --only power`` at each level)
gave 45.294 mW for the partition and 17.035 mW for the top's own cells, 198.21 mW for the block.
The saving was judged on that routed layout, because a layout of both levels takes four and a
half minutes here, and not at the clock tree as planned. The second release run (commit 0fedefb)
passed sign-off of the partition, but its die_area_um2 of 1,301,450 µm² against the frozen
1,329,988 showed that the layout had shrunk the partition to 1,510.08 x 861.84 µm, because the
floorplan took the height from the synthesized area at 62%, and with it the top's L. That run was
stopped during the top's sign-off. The outline must stay the frozen one, so the
floorplan now takes the height from the flow's settings (880.74 µm) and stops if the cells need
more, and the floorplan check holds both sides of the outline (it fails on that layout). With the
frozen outline the partition's core is 60.63% full at the floorplan, and the pins of both levels
stand where release 1.3's do, layer and place alike (compared in the DEF).

The first release run (commit 3c35140) had stopped at the partition's mutants: 25 of 30 caught, where
sign-off wants 26. Two of the five survivors were in the new shadow gates (the word strobe stuck
at 1 or inverted in one gate's enable), which the locked bench cannot see, because the steering
engine holds the reload bus between words. The partition's unit bench now drives stray values on
the bus between valid words, catches both (and faulty copies of part_ctrl with either fault), and
joins the partition's sign-off as an extra bench (verification plan, Register clock gates).

Release run
-----------

``make signoff`` on a clean checkout of commit 52d4f5c gave SIGNOFF PASS on dbf_part (29 checks)
and on dbf_top (30 checks), with the goal power_mw at most 220.8 met at 199.512 mW and the
workload ending at 53,431 ns, as in release 1.3. Every project script passed but the area script,
which still wanted the starting utilization within a row of 62% and so failed on the frozen
outline. Commit cf1e624 holds that script to the frozen outline instead (it fails on the
shrunk one), and it passes on the release run's build. The layout, the configurations and the
other scripts are those of 52d4f5c.

::

    SIGNOFF PASS dbf_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=45.635 period_ns=6.666 setup_slack_ns=0.23874 hold_slack_ns=0.067615
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        1 of 1 items passed
    PASS dbf_top: 199.512 mW against sign-off's 199.512 mW (+0.000 %)

.. list-table:: dbf_part of release 1.4, mW
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - SRAM
     - Total
     - Release 1.3
   * - part_ctrl
     - 0.782
     - 0.631
     - 0.099
     - 0
     - 1.511
     - 8.206
   * - delay_acc
     - 0.281
     - 0.816
     - 0.825
     - 0
     - 1.922
     - 1.903
   * - window_reader
     - 1.125
     - 4.693
     - 1.686
     - 0
     - 7.503
     - 7.707
   * - farrow
     - 3.722
     - 11.555
     - 6.414
     - 0
     - 21.692
     - 23.196
   * - cweight
     - 1.249
     - 2.921
     - 3.116
     - 0
     - 7.287
     - 7.972
   * - elem_sum
     - 0.485
     - 1.211
     - 0.141
     - 0
     - 1.837
     - 1.886
   * - part_write
     - 0.055
     - 0.038
     - 0.040
     - 0
     - 0.133
     - 0.147
   * - delay RAMs (ram_2p)
     - 0.202
     - 0.336
     - 0.098
     - 1.968
     - 2.605
     - 3.178
   * - spare cells
     - 0.404
     - 0.742
     - 0
     - 0
     - 1.146
     - 1.177
   * - total
     - 8.306
     - 22.942
     - 12.419
     - 1.968
     - 45.635
     - 55.373

.. list-table:: dbf_top of release 1.4, mW
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - SRAM
     - Total
     - Release 1.3
   * - regs
     - 1.048
     - 0.685
     - 0.034
     - 0
     - 1.767
     - 8.552
   * - steer
     - 1.973
     - 3.231
     - 0.820
     - 0
     - 6.024
     - 6.107
   * - trig_table
     - 0
     - 0
     - 0.036
     - 0
     - 0.036
     - 0.036
   * - trajectory RAMs (ram_1p)
     - 0.018
     - 0
     - 0
     - 0.155
     - 0.173
     - 0.172
   * - apb_slave
     - 0.156
     - 0.188
     - 0.010
     - 0
     - 0.354
     - 0.361
   * - beam_sum
     - 0.760
     - 2.138
     - 0.896
     - 0
     - 3.794
     - 3.779
   * - beam_out
     - 0.532
     - 0.998
     - 0.396
     - 0
     - 1.927
     - 1.951
   * - clk_rst
     - 0.133
     - 0.220
     - 0.135
     - 0
     - 0.488
     - 0.625
   * - cnv_in
     - 0.275
     - 0.464
     - 0.129
     - 0
     - 0.868
     - 0.860
   * - spare cells
     - 0.612
     - 0.659
     - 0
     - 0
     - 1.271
     - 1.193
   * - partition clock taps
     - 0.267
     - 0
     - 0
     - 0
     - 0.267
     - 0.189
   * - top cells
     - 5.775
     - 8.585
     - 2.456
     - 0.155
     - 16.971
     - 23.824
   * - four partitions
     -
     -
     -
     -
     - 182.541
     - 221.493
   * - total
     -
     -
     -
     -
     - 199.512
     - 245.317

Each change's measured saving is its groups' registers and clock share in the release 1.3 run
less the same groups, with their gates in the clock share, in the release 1.4 run:

.. list-table:: Saving by change, the block, mW
   :header-rows: 1

   * - Change
     - Estimate
     - Release 1.3
     - Release 1.4
     - Measured
   * - shadow registers (four partitions)
     - 27.89
     - 4 x 7.412
     - 4 x 0.690
     - 26.89
   * - RAM read data (four partitions)
     - 2.92
     - 4 x 1.029
     - 4 x 0.457 with read_done
     - 2.29
   * - calibration table
     - 6.31
     - 6.569
     - 0.530
     - 6.04
   * - command registers
     - 0.50
     - 0.507
     - 0.045
     - 0.46
   * - TRAJ_LO staging and CARRIER_RATIO
     - 0.41
     - 0.425
     - 0.029
     - 0.40
   * - the kept changes
     - 38.03
     -
     -
     - 36.08

The block fell by 45.81 mW, 9.73 mW more than the gated groups explain. Nearly all of that is the
partition's clock tree outside the shadows (2.4 mW a partition): with 732 fewer sinks on the
ungated tree, the tree builder chose 104 sg13g2_buf_16, 370 buf_8 and 474 buf_4 where release 1.3
had 283, 411 and 122, and the tree's buffers take 8.09 mW against 13.19 mW. The Farrow filter's
clock share fell from 5.27 to 3.72 mW by that alone. This is a difference between two layouts,
which the estimates leave out by design.

.. list-table:: Cost against release 1.3 (sign-off and the project's scripts)
   :header-rows: 1

   * - Figure
     - dbf_part 1.3
     - dbf_part 1.4
     - dbf_top 1.3
     - dbf_top 1.4
   * - cells as placed
     - 39,928
     - 38,738
     - 23,782
     - 22,514
   * - cell area
     - 662,162 µm²
     - 649,504 µm²
     - 391,286 µm²
     - 387,783 µm²
   * - placed utilization
     - 72.30%
     - 71.34%
     - 52.26%
     - 52.23%
   * - worst setup, sign-off
     - +0.316 ns
     - +0.239 ns
     - +0.242 ns
     - +0.533 ns
   * - worst hold, sign-off
     - +0.047 ns
     - +0.068 ns
     - +0.019 ns
     - +0.021 ns
   * - skew, slow and fast (script)
     - 0.198 ns (sign-off)
     - 0.189 ns (sign-off)
     - 0.446 and 0.233 ns
     - 0.452 and 0.203 ns
   * - insertion, slow and fast (script)
     - 1.136 ns (sign-off)
     - 1.269 ns (sign-off)
     - 3.067 and 1.355 ns
     - 3.015 and 1.278 ns
   * - hold-buffer share, spares included
     - 0.113%
     - 0.136%
     - 1.344%
     - 1.543%
   * - static IR drop
     - 0.184%
     - 0.162%
     - 0.180%
     - 0.187%
   * - scan chains
     - 1,274 and 1,275
     - 4 x 1,275
     - 772
     - 772

Flat timing across both levels: func +0.239 / +0.245 ns (setup / hold) slow and +2.079 / +0.024
ns fast, shift +7.105 / +0.245 ns slow and +8.184 / +0.023 ns fast. The framer's data settles
9.963 ns before beam_clk's edge and changes 2.203 ns after it (slow; 9.928 and 2.951 ns fast),
and cnv_in accepts converter data from -1.571 to +22.549 ns after cnv_clk (slow; -0.584 to
+25.258 ns fast). The outline, the pins and their order, the 55 and 95 spare groups, the
reserved ports and the revision ties (0x03) are release 1.3's, and the floorplan check passes
with every functional cell within 132.3 µm (partition) and 136.9 µm (top) of each spare type. Scan shift passes through all 20
chains, 23,488 flops with seven lockup latches. The partition's three new read_done flops join
its chains.

``make handoff`` at cf1e624 on the release run's build collected the 1.4 set and passed every
SDC of both levels and modes at every corner (48 checks).

Not done or not checked here: the saving was not judged at the clock tree (above), glitch power
is left out by sign-off's zero-delay activity, and sign-off's DRC leaves density out.

.. image:: pictures/dbf_part_1_4.png
   :width: 480

.. image:: pictures/dbf_top_1_4.png
   :width: 480
