Clock crossings
===============

Every crossing between clk_bf, clk_half and clk_qtr is timed on the flat design, the partitions
inside the top, in functional mode with ``constraints/dbf_top_func.sdc``, one session for each of
the slow and fast corners. The parasitics are sign-off's extraction of each corner. This page is
written by ``scripts/sta/crossing_report.py`` (``make sta-crossings``).

The clocks are propagated. The skew of a path is the capture register's clock latency less the
launch register's, each midway between its early and late arrival. It is given for the worst path of
each crossing, and as the range over every endpoint of the crossing.

Each crossing counts its endpoints with the worst path to each. Paths between registers and macros
are given apart from paths that start or end at a port, which have no launch-to-capture skew. A path
that ends at the enable of a clock gate counts as a register path, with its skew taken at the gate's
clock pin.

Register paths
--------------

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Corner
     - Check
     - Endpoints
     - Worst slack (ns)
     - Skew (ns)
     - Skew range (ns)
     - Worst path
   * - clk_bf
     - clk_half
     - slow
     - setup
     - 1139
     - +1.442
     - +0.000
     - -0.192 to +0.084
     - ``u_regs.traj_addr[9]$_DFFE_PP0P_/Q`` to ``u_steer.g_traj[3].u_ram.u_macro/A_MEN``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 1139
     - +0.223
     - -0.010
     - -0.176 to +0.085
     - ``u_regs.command_wdata[27]$_DFF_P_/Q`` to ``u_steer.g_traj[1].u_ram.u_macro/A_DIN[59]``
   * - clk_bf
     - clk_qtr
     - slow
     - setup
     - 89
     - +1.457
     - +0.023
     - -0.232 to +0.097
     - ``u_part2/scan_lockup_1/Q`` to ``u_part2/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - slow
     - hold
     - 89
     - +1.232
     - -0.038
     - -0.232 to +0.097
     - ``u_clk_rst.core_release$_DFF_P_/Q`` to ``u_cnv_in.next_valid$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - slow
     - setup
     - 1042
     - +1.329
     - +0.029
     - -0.281 to +0.098
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.access_rdata[28]$_DFF_P_/D``
   * - clk_half
     - clk_bf
     - slow
     - hold
     - 1042
     - +0.389
     - +0.098
     - -0.281 to +0.098
     - ``u_steer.phase_set[2]$_DFF_PP0_/Q`` to ``u_regs.phase_err[2]$_DFF_PP0_/D``
   * - clk_half
     - clk_qtr
     - slow
     - setup
     - 1
     - +7.998
     - -0.040
     - -0.040 to -0.040
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - slow
     - hold
     - 1
     - +3.758
     - -0.040
     - -0.040 to -0.040
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - slow
     - setup
     - 280
     - +1.443
     - -0.180
     - -0.621 to -0.019
     - ``u_part0/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part0/g_element[0].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - slow
     - hold
     - 280
     - +0.505
     - -0.086
     - -0.621 to -0.019
     - ``u_part2/u_part_write.write_index[5]$_DFFE_PN0P_/Q`` to ``u_part2/g_element[1].u_ram.u_macro/B_ADDR[4]``
   * - clk_qtr
     - clk_half
     - slow
     - setup
     - 182
     - +6.923
     - -0.082
     - -0.083 to +0.121
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.commit[2]$_DFF_PP0_/D``
   * - clk_qtr
     - clk_half
     - slow
     - hold
     - 182
     - +0.762
     - -0.026
     - -0.083 to +0.121
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.g_bank[3].left[1]$_DFF_PP0_/D``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 1139
     - +2.338
     - -0.122
     - -0.131 to +0.033
     - ``scan_lockup_2/Q`` to ``u_steer.half_i_cos[4]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 1139
     - +0.057
     - -0.002
     - -0.122 to +0.033
     - ``u_regs.command_wdata[19]$_DFF_P_/Q`` to ``u_steer.g_traj[3].u_ram.u_macro/A_DIN[51]``
   * - clk_bf
     - clk_qtr
     - fast
     - setup
     - 89
     - +2.029
     - -0.031
     - -0.116 to +0.035
     - ``u_part2/scan_lockup_1/Q`` to ``u_part2/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - fast
     - hold
     - 89
     - +0.484
     - -0.031
     - -0.116 to +0.035
     - ``u_clk_rst.core_release$_DFF_P_/Q`` to ``u_cnv_in.next_valid$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - fast
     - setup
     - 1042
     - +4.623
     - +0.026
     - -0.089 to +0.060
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.access_rdata[28]$_DFF_P_/D``
   * - clk_half
     - clk_bf
     - fast
     - hold
     - 1042
     - +0.105
     - +0.056
     - -0.089 to +0.058
     - ``u_steer.traj_rdata[44]$_DFFE_PP_/Q`` to ``u_regs.traj_held[12]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_qtr
     - fast
     - setup
     - 1
     - +8.750
     - -0.004
     - -0.004 to -0.004
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - fast
     - hold
     - 1
     - +3.436
     - -0.004
     - -0.004 to -0.004
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - fast
     - setup
     - 280
     - +4.500
     - -0.053
     - -0.250 to +0.049
     - ``u_part0/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part0/g_element[0].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - fast
     - hold
     - 280
     - +0.091
     - +0.001
     - -0.249 to +0.049
     - ``u_part2/u_part_write.write_index[5]$_DFFE_PN0P_/Q`` to ``u_part2/g_element[1].u_ram.u_macro/B_ADDR[4]``
   * - clk_qtr
     - clk_half
     - fast
     - setup
     - 182
     - +10.712
     - -0.051
     - -0.052 to +0.058
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.commit[2]$_DFF_PP0_/D``
   * - clk_qtr
     - clk_half
     - fast
     - hold
     - 182
     - +0.287
     - -0.028
     - -0.052 to +0.058
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.g_bank[3].left[1]$_DFF_PP0_/D``

Port paths
----------

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Corner
     - Check
     - Endpoints
     - Worst slack (ns)
     - Worst path
   * - clk_bf
     - clk_half
     - slow
     - setup
     - 2
     - +3.440
     - ``scan_in[2]`` to ``u_steer.phase_set[1]$_DFF_PP0_/SCD``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 2
     - +0.281
     - ``scan_in[3]`` to ``spare_top_g077_sdfrbpq_0/SCD``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 2
     - +4.081
     - ``scan_in[3]`` to ``spare_top_g077_sdfrbpq_0/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 2
     - +0.129
     - ``scan_in[2]`` to ``u_steer.phase_set[1]$_DFF_PP0_/SCD``

Multicycle paths
----------------

The constraints hold no multicycle path.

Resets
------

Each asynchronous reset input of ``design.json`` is followed through the timing graph. The registers
whose D pin it reaches, and the registers of the same clock that their output alone reaches, form
its synchronizer. From the synchronizer's output on, through the registers of its clock that take
it, every register whose output reaches a clear pin drives the reset. A clear pin is any
asynchronous set or clear pin of a register, and recovery and removal are the checks at those pins.
A driver's path through the clear-to-output arcs of the registers it clears is timed to the RAM
inputs that they drive, for reference, and is not judged. The scheme is that of the ``[[crossing]]``
entry of ``signoff/dbf_top_common.toml`` which names the input or driver.

Reset inputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Synchronizer
     - Clock
     - Clear pins reached directly
     - Scheme
   * - rst_n
     - u_clk_rst.u_counter_sync.meta, u_clk_rst.u_counter_sync.q
     - clk_bf
     - 0
     - synchroniser
   * - presetn
     - u_clk_rst.u_apb_sync.meta, u_clk_rst.u_apb_sync.q
     - pclk
     - 0
     - synchroniser

Clear pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Driver
     - Input
     - Clock
     - Cleared clock
     - Pins
     - Recovery slow (ns)
     - Recovery fast (ns)
     - Removal slow (ns)
     - Removal fast (ns)
   * - u_clk_rst.u_counter_sync.q
     - rst_n
     - clk_bf
     - clk_bf
     - 2
     - +1.267
     - +2.362
     - +0.943
     - +0.340
   * - u_clk_rst.u_apb_sync.q
     - presetn
     - pclk
     - pclk
     - 11
     - +17.973
     - +18.836
     - +0.727
     - +0.254
   * - u_clk_rst.core_release
     - rst_n
     - clk_bf
     - clk_bf
     - 20908
     - +0.657
     - +4.003
     - +0.875
     - +0.309
   * - u_clk_rst.core_release
     - rst_n
     - clk_bf
     - clk_qtr
     - 85
     - +1.868
     - +4.096
     - +1.232
     - +0.484
   * - u_clk_rst.core_release
     - rst_n
     - clk_bf
     - clk_half
     - 684
     - +1.939
     - +4.457
     - +0.922
     - +0.347

Reset crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Driver
     - Clock
     - Synchronizer
     - Its clock
     - Scheme
   * - u_clk_rst.u_apb_sync.q
     - pclk
     - u_regs.u_apb_reset_sync.meta, u_regs.u_apb_reset_sync.q
     - clk_bf
     - reset
   * - u_clk_rst.core_release
     - clk_bf
     - u_apb_slave.u_core_reset_sync.meta, u_apb_slave.u_core_reset_sync.q
     - pclk
     - reset

RAM inputs behind the clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Driver
     - RAM
     - Pin
     - Instances
     - Pins
     - Clock
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_ADDR
     - 4
     - 32
     - clk_half
     - -0.677
     - +3.455
     - +2.464
     - +0.971
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_DIN
     - 4
     - 128
     - clk_half
     - +0.599
     - +3.944
     - +1.818
     - +0.712
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN
     - 4
     - 4
     - clk_half
     - -2.889
     - +2.841
     - +2.947
     - +1.105
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_REN
     - 4
     - 4
     - clk_half
     - -2.602
     - +2.899
     - +2.001
     - +0.725
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_WEN
     - 4
     - 4
     - clk_half
     - -2.789
     - +2.839
     - +1.992
     - +0.740
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_ADDR
     - 12
     - 96
     - clk_qtr
     - -0.459
     - +3.253
     - +2.869
     - +1.135
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_BM
     - 12
     - 384
     - clk_qtr
     - +0.225
     - +3.334
     - +2.578
     - +1.054
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_MEN
     - 12
     - 12
     - clk_qtr
     - +0.165
     - +3.469
     - +2.624
     - +0.982
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_WEN
     - 12
     - 12
     - clk_qtr
     - +0.173
     - +3.469
     - +2.625
     - +0.982
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B_ADDR
     - 12
     - 96
     - clk_bf
     - -3.942
     - +2.144
     - +3.248
     - +1.245
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B_MEN
     - 12
     - 12
     - clk_bf
     - -3.750
     - +2.270
     - +4.143
     - +1.587
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B_REN
     - 12
     - 12
     - clk_bf
     - -3.394
     - +2.394
     - +4.107
     - +1.576

Scheme
~~~~~~

rst_n reaches no clear pin directly. It is sampled by u_clk_rst.u_counter_sync.meta and
u_clk_rst.u_counter_sync.q on clk_bf, so it asserts and releases in step with clk_bf.
u_clk_rst.u_counter_sync.q, the synchronizer's output, drives 2 clear pins of registers on clk_bf.
Its worst recovery slack is +1.267 ns at the slow corner and its worst removal slack +0.340 ns at
the fast corner. u_clk_rst.core_release, which takes u_clk_rst.u_counter_sync.q on the next clk_bf
edge, drives 21677 clear pins of registers on clk_bf, clk_qtr and clk_half. Its worst recovery slack
is +0.657 ns at the slow corner and its worst removal slack +0.309 ns at the fast corner. It reaches
pclk only at the D pin of u_apb_slave.u_core_reset_sync.meta, the first register of a two-register
synchronizer. The registers that it clears drive 796 RAM input pins: B_ADDR, B_MEN and B_REN of the
12 RM_IHPSG13_2P_256x32_c2_bm_bist on clk_bf, A_ADDR, A_DIN, A_MEN, A_REN and A_WEN of the 4
RM_IHPSG13_1P_256x64_c2_bm_bist on clk_half and A_ADDR, A_BM, A_MEN and A_WEN of the 12
RM_IHPSG13_2P_256x32_c2_bm_bist on clk_qtr. Timed through the clears from the edge that launches
u_clk_rst.core_release, with the next edge of each RAM clock as the capture, the worst setup slack
at these pins is -3.942 ns at the slow corner and the worst hold slack +0.712 ns at the fast corner.

presetn reaches no clear pin directly. It is sampled by u_clk_rst.u_apb_sync.meta and
u_clk_rst.u_apb_sync.q on pclk, so it asserts and releases in step with pclk.
u_clk_rst.u_apb_sync.q, the synchronizer's output, drives 11 clear pins of registers on pclk. Its
worst recovery slack is +17.973 ns at the slow corner and its worst removal slack +0.254 ns at the
fast corner. It reaches clk_bf only at the D pin of u_regs.u_apb_reset_sync.meta, the first register
of a two-register synchronizer. It also drives the outputs pready and pslverr.

Every clear pin that is not tied has a timed path from one of these registers.
