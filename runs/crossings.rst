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
     - 1221
     - +1.633
     - -0.185
     - -0.238 to +0.010
     - ``scan_lockup_2/Q`` to ``spare_top_g087_sdfrbpq_0/SCD``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 1221
     - +0.239
     - -0.114
     - -0.238 to +0.013
     - ``u_regs.command_wdata[28]$_DFF_P_/Q`` to ``u_steer.g_traj[0].u_ram.u_macro/A_DIN[60]``
   * - clk_bf
     - clk_qtr
     - slow
     - setup
     - 89
     - +1.616
     - +0.155
     - -0.175 to +0.223
     - ``u_part3/scan_lockup_1/Q`` to ``u_part3/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - slow
     - hold
     - 89
     - +1.093
     - -0.016
     - -0.175 to +0.223
     - ``u_clk_rst.core_release$_DFF_P_/Q`` to ``u_cnv_in.elem_valid[1]$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - slow
     - setup
     - 1042
     - +1.656
     - +0.217
     - -0.324 to +0.249
     - ``u_steer.job_active$_DFFE_PP0P_/Q`` to ``u_regs.g_cal[8].gain[20]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - slow
     - hold
     - 1042
     - +0.297
     - +0.101
     - -0.324 to +0.249
     - ``u_steer.dwell_set[2]$_DFF_PP0_/Q`` to ``u_regs.dwell_err[2]$_DFF_PP0_/D``
   * - clk_half
     - clk_qtr
     - slow
     - setup
     - 1
     - +8.365
     - -0.018
     - -0.018 to -0.018
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - slow
     - hold
     - 1
     - +3.485
     - -0.018
     - -0.018 to -0.018
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - slow
     - setup
     - 280
     - +1.306
     - -0.306
     - -0.724 to -0.144
     - ``u_part1/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part1/g_element[0].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - slow
     - hold
     - 280
     - +0.634
     - -0.218
     - -0.724 to -0.152
     - ``u_part3/u_part_write.write_index[5]$_DFFE_PN0P_/Q`` to ``u_part3/g_element[1].u_ram.u_macro/B_ADDR[4]``
   * - clk_qtr
     - clk_half
     - slow
     - setup
     - 192
     - +7.287
     - +0.068
     - -0.003 to +0.121
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.commit[6]$_DFF_PP0_/D``
   * - clk_qtr
     - clk_half
     - slow
     - hold
     - 192
     - +0.734
     - +0.019
     - -0.003 to +0.121
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.g_bank[3].left[2]$_DFF_PP0_/D``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 1221
     - +2.371
     - -0.092
     - -0.125 to -0.024
     - ``scan_lockup_2/Q`` to ``spare_top_g087_sdfrbpq_0/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 1221
     - +0.118
     - -0.079
     - -0.116 to -0.022
     - ``u_regs.command_wdata[25]$_DFF_P_/Q`` to ``u_steer.g_traj[0].u_ram.u_macro/A_DIN[57]``
   * - clk_bf
     - clk_qtr
     - fast
     - setup
     - 89
     - +2.107
     - +0.045
     - -0.095 to +0.069
     - ``u_part0/scan_lockup_1/Q`` to ``u_part0/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - fast
     - hold
     - 89
     - +0.437
     - -0.005
     - -0.095 to +0.069
     - ``u_clk_rst.core_release$_DFF_P_/Q`` to ``u_cnv_in.elem_valid[1]$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - fast
     - setup
     - 1042
     - +4.720
     - +0.096
     - -0.070 to +0.127
     - ``u_steer.job_active$_DFFE_PP0P_/Q`` to ``u_regs.traj_staging[17]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - fast
     - hold
     - 1042
     - +0.068
     - +0.058
     - -0.070 to +0.127
     - ``u_steer.dwell_set[2]$_DFF_PP0_/Q`` to ``u_regs.dwell_err[2]$_DFF_PP0_/D``
   * - clk_half
     - clk_qtr
     - fast
     - setup
     - 1
     - +8.827
     - -0.022
     - -0.022 to -0.022
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - fast
     - hold
     - 1
     - +3.389
     - -0.022
     - -0.022 to -0.022
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - fast
     - setup
     - 280
     - +4.462
     - -0.087
     - -0.257 to -0.010
     - ``u_part1/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part1/g_element[0].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - fast
     - hold
     - 280
     - +0.168
     - -0.075
     - -0.256 to -0.026
     - ``u_part0/u_part_write.write_index[5]$_DFFE_PN0P_/Q`` to ``u_part0/g_element[1].u_ram.u_macro/B_ADDR[4]``
   * - clk_qtr
     - clk_half
     - fast
     - setup
     - 192
     - +10.828
     - +0.026
     - +0.013 to +0.072
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.commit[6]$_DFF_PP0_/D``
   * - clk_qtr
     - clk_half
     - fast
     - hold
     - 192
     - +0.234
     - +0.024
     - +0.013 to +0.072
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.g_bank[3].left[2]$_DFF_PP0_/D``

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
     - +3.463
     - ``scan_in[2]`` to ``u_steer.element_y[3]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 2
     - +0.255
     - ``scan_in[3]`` to ``spare_top_g077_sdfrbpq_0/SCD``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 2
     - +4.090
     - ``scan_in[2]`` to ``u_steer.element_y[3]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 2
     - +0.122
     - ``scan_in[3]`` to ``spare_top_g077_sdfrbpq_0/SCD``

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
     - +1.148
     - +2.332
     - +1.106
     - +0.387
   * - u_clk_rst.u_apb_sync.q
     - presetn
     - pclk
     - pclk
     - 11
     - +17.821
     - +18.781
     - +0.652
     - +0.226
   * - u_clk_rst.core_release
     - rst_n
     - clk_bf
     - clk_bf
     - 20908
     - +1.539
     - +4.487
     - +0.947
     - +0.344
   * - u_clk_rst.core_release
     - rst_n
     - clk_bf
     - clk_half
     - 766
     - +2.145
     - +4.616
     - +0.934
     - +0.335
   * - u_clk_rst.core_release
     - rst_n
     - clk_bf
     - clk_qtr
     - 85
     - +2.779
     - +4.577
     - +1.093
     - +0.437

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
     - -1.597
     - +3.272
     - +1.917
     - +0.692
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_DIN
     - 4
     - 128
     - clk_half
     - -0.213
     - +3.562
     - +2.526
     - +0.969
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_MEN
     - 4
     - 4
     - clk_half
     - -3.014
     - +2.720
     - +3.150
     - +1.183
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_REN
     - 4
     - 4
     - clk_half
     - -2.538
     - +2.919
     - +3.597
     - +1.337
   * - u_clk_rst.core_release
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - A_WEN
     - 4
     - 4
     - clk_half
     - -3.028
     - +2.708
     - +3.579
     - +1.348
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_ADDR
     - 12
     - 96
     - clk_qtr
     - +0.632
     - +3.783
     - +2.214
     - +0.864
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_BM
     - 12
     - 384
     - clk_qtr
     - +1.317
     - +3.864
     - +1.923
     - +0.784
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_MEN
     - 12
     - 12
     - clk_qtr
     - +1.297
     - +3.997
     - +2.247
     - +0.822
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A_WEN
     - 12
     - 12
     - clk_qtr
     - +1.304
     - +3.997
     - +2.247
     - +0.822
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B_ADDR
     - 12
     - 96
     - clk_bf
     - -2.907
     - +2.665
     - +2.710
     - +1.046
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B_MEN
     - 12
     - 12
     - clk_bf
     - -2.714
     - +2.791
     - +3.605
     - +1.389
   * - u_clk_rst.core_release
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - B_REN
     - 12
     - 12
     - clk_bf
     - -2.359
     - +2.915
     - +3.569
     - +1.377

Scheme
~~~~~~

rst_n reaches no clear pin directly. It is sampled by u_clk_rst.u_counter_sync.meta and
u_clk_rst.u_counter_sync.q on clk_bf, so it asserts and releases in step with clk_bf.
u_clk_rst.u_counter_sync.q, the synchronizer's output, drives 2 clear pins of registers on clk_bf.
Its worst recovery slack is +1.148 ns at the slow corner and its worst removal slack +0.387 ns at
the fast corner. u_clk_rst.core_release, which takes u_clk_rst.u_counter_sync.q on the next clk_bf
edge, drives 21759 clear pins of registers on clk_bf, clk_half and clk_qtr. Its worst recovery slack
is +1.539 ns at the slow corner and its worst removal slack +0.335 ns at the fast corner. It reaches
pclk only at the D pin of u_apb_slave.u_core_reset_sync.meta, the first register of a two-register
synchronizer. The registers that it clears drive 796 RAM input pins: B_ADDR, B_MEN and B_REN of the
12 RM_IHPSG13_2P_256x32_c2_bm_bist on clk_bf, A_ADDR, A_DIN, A_MEN, A_REN and A_WEN of the 4
RM_IHPSG13_1P_256x64_c2_bm_bist on clk_half and A_ADDR, A_BM, A_MEN and A_WEN of the 12
RM_IHPSG13_2P_256x32_c2_bm_bist on clk_qtr. Timed through the clears from the edge that launches
u_clk_rst.core_release, with the next edge of each RAM clock as the capture, the worst setup slack
at these pins is -3.028 ns at the slow corner and the worst hold slack +0.692 ns at the fast corner.

presetn reaches no clear pin directly. It is sampled by u_clk_rst.u_apb_sync.meta and
u_clk_rst.u_apb_sync.q on pclk, so it asserts and releases in step with pclk.
u_clk_rst.u_apb_sync.q, the synchronizer's output, drives 11 clear pins of registers on pclk. Its
worst recovery slack is +17.821 ns at the slow corner and its worst removal slack +0.226 ns at the
fast corner. It reaches clk_bf only at the D pin of u_regs.u_apb_reset_sync.meta, the first register
of a two-register synchronizer. It also drives the outputs pready and pslverr.

Every clear pin that is not tied has a timed path from one of these registers.
