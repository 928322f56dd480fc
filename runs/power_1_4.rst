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
