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
     - 1089
     - +1.124
     - -0.064
     - -0.150 to +0.030
     - ``u_regs.traj_addr[9]$_DFFE_PP0P_/Q`` to ``u_steer.g_traj[3].u_ram.u_macro/A_MEN``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 1089
     - +0.237
     - -0.093
     - -0.150 to +0.051
     - ``u_regs.command_wdata[28]$_DFFE_PP_/Q`` to ``u_steer.g_traj[0].u_ram.u_macro/A_DIN[60]``
   * - clk_bf
     - clk_qtr
     - slow
     - setup
     - 89
     - +1.444
     - -0.020
     - -0.161 to +0.030
     - ``u_part2/scan_lockup_1/Q`` to ``u_part2/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - slow
     - hold
     - 89
     - +0.957
     - +0.028
     - -0.161 to +0.030
     - ``u_clk_rst.core_release$_DFF_PN0_/Q`` to ``u_cnv_in.next_valid$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - slow
     - setup
     - 1038
     - +1.666
     - +0.049
     - -0.212 to +0.163
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.traj_held[25]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - slow
     - hold
     - 1038
     - +0.674
     - +0.021
     - -0.212 to +0.163
     - ``u_steer.reload_valid[2]$_DFF_PP0_/Q`` to ``u_part2/u_part_ctrl.word_valid$_DFF_PN0_/D``
   * - clk_half
     - clk_qtr
     - slow
     - setup
     - 1
     - +8.389
     - +0.029
     - +0.029 to +0.029
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - slow
     - hold
     - 1
     - +3.453
     - +0.029
     - +0.029 to +0.029
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - slow
     - setup
     - 268
     - +1.041
     - -0.147
     - -0.593 to +0.011
     - ``u_part1/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part1/g_element[1].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - slow
     - hold
     - 268
     - +0.266
     - -0.083
     - -0.591 to -0.004
     - ``u_part2/u_part_write.write_index[8]$_DFFE_PN0P_/Q`` to ``u_part2/g_element[2].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_half
     - slow
     - setup
     - 167
     - +6.304
     - -0.066
     - -0.177 to -0.010
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.sample_count[15]$_DFFE_PP0P_/D``
   * - clk_qtr
     - clk_half
     - slow
     - hold
     - 167
     - +1.434
     - -0.142
     - -0.177 to -0.010
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.running[2]$_DFF_PP0_/D``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 1089
     - +2.403
     - -0.043
     - -0.093 to +0.012
     - ``scan_lockup_2/Q`` to ``u_steer.flag_short$_DFFE_PP0P_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 1089
     - +0.060
     - -0.048
     - -0.091 to +0.019
     - ``u_regs.command_wdata[28]$_DFFE_PP_/Q`` to ``u_steer.g_traj[0].u_ram.u_macro/A_DIN[60]``
   * - clk_bf
     - clk_qtr
     - fast
     - setup
     - 89
     - +2.030
     - -0.050
     - -0.072 to +0.071
     - ``u_part0/scan_lockup_1/Q`` to ``u_part0/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - fast
     - hold
     - 89
     - +0.389
     - -0.018
     - -0.072 to +0.071
     - ``u_clk_rst.core_release$_DFF_PN0_/Q`` to ``u_cnv_in.next_valid$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - fast
     - setup
     - 1038
     - +4.588
     - +0.010
     - -0.036 to +0.084
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.traj_held[25]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - fast
     - hold
     - 1038
     - +0.166
     - +0.053
     - -0.036 to +0.084
     - ``u_steer.reload_valid[2]$_DFF_PP0_/Q`` to ``u_part2/u_part_ctrl.word_valid$_DFF_PN0_/D``
   * - clk_half
     - clk_qtr
     - fast
     - setup
     - 1
     - +8.849
     - -0.005
     - -0.005 to -0.005
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - fast
     - hold
     - 1
     - +3.371
     - -0.005
     - -0.005 to -0.005
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - fast
     - setup
     - 268
     - +4.275
     - -0.058
     - -0.269 to +0.040
     - ``u_part3/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part3/g_element[1].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - fast
     - hold
     - 268
     - +0.032
     - -0.018
     - -0.268 to +0.034
     - ``u_part0/u_part_write.write_index[8]$_DFFE_PN0P_/Q`` to ``u_part0/g_element[2].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_half
     - fast
     - setup
     - 167
     - +10.465
     - -0.006
     - -0.067 to +0.019
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.sample_count[15]$_DFFE_PP0P_/D``
   * - clk_qtr
     - clk_half
     - fast
     - hold
     - 167
     - +0.492
     - -0.045
     - -0.067 to +0.019
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.running[2]$_DFF_PP0_/D``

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
     - 1
     - +3.401
     - ``scan_in[3]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 1
     - +0.436
     - ``scan_in[3]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 1
     - +4.078
     - ``scan_in[3]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 1
     - +0.178
     - ``scan_in[3]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``

Multicycle paths
----------------

The constraints hold no multicycle path.
