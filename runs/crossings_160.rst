Clock crossings
===============

Every crossing between clk_bf, clk_half and clk_qtr is timed on the flat design, the partitions
inside the top, in functional mode with ``constraints/dbf_top_func_160.sdc``, one session for each
of the slow and fast corners. The parasitics are sign-off's extraction of each corner. This page is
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
     - 1095
     - +1.021
     - -0.102
     - -0.197 to +0.032
     - ``u_regs.traj_addr[8]$_DFFE_PP0P_/Q`` to ``u_steer.g_traj[2].u_ram.u_macro/A_MEN``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 1095
     - +0.216
     - -0.119
     - -0.189 to +0.032
     - ``u_regs.traj_staging[27]$_DFFE_PP0P_/Q`` to ``u_steer.g_traj[0].u_ram.u_macro/A_DIN[27]``
   * - clk_bf
     - clk_qtr
     - slow
     - setup
     - 89
     - +1.369
     - +0.077
     - -0.161 to +0.206
     - ``u_part1/scan_lockup_1/Q`` to ``u_part1/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - slow
     - hold
     - 89
     - +0.917
     - -0.003
     - -0.161 to +0.206
     - ``u_clk_rst.core_release$_DFF_PN0_/Q`` to ``u_cnv_in.elem_valid[1]$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - slow
     - setup
     - 1042
     - +1.978
     - -0.004
     - -0.312 to +0.142
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.access_rdata[2]$_DFF_P_/D``
   * - clk_half
     - clk_bf
     - slow
     - hold
     - 1042
     - +0.390
     - +0.048
     - -0.312 to +0.142
     - ``u_steer.range_set[1]$_DFF_PP0_/Q`` to ``u_regs.range_err[1]$_DFF_PP0_/D``
   * - clk_half
     - clk_qtr
     - slow
     - setup
     - 1
     - +7.508
     - +0.049
     - +0.049 to +0.049
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - slow
     - hold
     - 1
     - +3.484
     - +0.049
     - +0.049 to +0.049
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - slow
     - setup
     - 280
     - +1.170
     - -0.340
     - -0.642 to -0.028
     - ``u_part2/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part2/g_element[0].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - slow
     - hold
     - 280
     - +0.622
     - -0.056
     - -0.628 to -0.028
     - ``u_part1/u_part_write.sample_valid$_DFF_PN0_/Q`` to ``u_part1/u_part_ctrl.slot_valid[0]$_DFF_PN0_/D``
   * - clk_qtr
     - clk_half
     - slow
     - setup
     - 166
     - +6.377
     - +0.024
     - -0.010 to +0.087
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.sample_count[15]$_DFFE_PP0P_/D``
   * - clk_qtr
     - clk_half
     - slow
     - hold
     - 166
     - +0.757
     - +0.020
     - -0.010 to +0.087
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.first_q[0]$_DFF_PP0_/D``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 1095
     - +2.191
     - -0.003
     - -0.105 to -0.000
     - ``scan_lockup_2/Q`` to ``u_steer.reload_data[24]$_DFFE_PP0P_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 1095
     - +0.075
     - -0.036
     - -0.105 to +0.001
     - ``u_regs.traj_addr[0]$_DFFE_PP0P_/Q`` to ``u_steer.g_traj[0].u_ram.u_macro/A_ADDR[0]``
   * - clk_bf
     - clk_qtr
     - fast
     - setup
     - 89
     - +1.931
     - +0.021
     - -0.067 to +0.061
     - ``u_part1/scan_lockup_1/Q`` to ``u_part1/u_part_write.sample_valid$_DFF_PN0_/SCD``
   * - clk_bf
     - clk_qtr
     - fast
     - hold
     - 89
     - +0.313
     - +0.044
     - -0.067 to +0.061
     - ``u_clk_rst.core_release$_DFF_PN0_/Q`` to ``u_cnv_in.elem_valid[1]$_DFF_PP0_/RESET_B``
   * - clk_half
     - clk_bf
     - fast
     - setup
     - 1042
     - +4.478
     - +0.025
     - -0.077 to +0.064
     - ``u_steer.job_active$_DFFE_PP0P_/Q`` to ``u_regs.traj_addr[9]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - fast
     - hold
     - 1042
     - +0.128
     - +0.013
     - -0.077 to +0.064
     - ``u_steer.range_set[1]$_DFF_PP0_/Q`` to ``u_regs.range_err[1]$_DFF_PP0_/D``
   * - clk_half
     - clk_qtr
     - fast
     - setup
     - 1
     - +8.189
     - +0.013
     - +0.013 to +0.013
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_qtr
     - fast
     - hold
     - 1
     - +3.222
     - +0.013
     - +0.013 to +0.013
     - ``scan_lockup_3/Q`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_qtr
     - clk_bf
     - fast
     - setup
     - 280
     - +4.119
     - -0.121
     - -0.298 to -0.019
     - ``u_part0/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part0/g_element[0].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - fast
     - hold
     - 280
     - +0.176
     - -0.082
     - -0.294 to -0.019
     - ``u_part1/u_part_write.write_index[5]$_DFFE_PN0P_/Q`` to ``u_part1/g_element[0].u_ram.u_macro/B_ADDR[4]``
   * - clk_qtr
     - clk_half
     - fast
     - setup
     - 166
     - +9.931
     - +0.014
     - -0.003 to +0.027
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.sample_count[15]$_DFFE_PP0P_/D``
   * - clk_qtr
     - clk_half
     - fast
     - hold
     - 166
     - +0.253
     - +0.012
     - -0.003 to +0.027
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.first_q[0]$_DFF_PP0_/D``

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
     - +2.912
     - ``scan_in[2]`` to ``u_steer.phase_set[2]$_DFF_PP0_/SCD``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 2
     - +0.305
     - ``scan_in[3]`` to ``spare_top_g077_sdfrbpq_0/SCD``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 2
     - +3.780
     - ``scan_in[2]`` to ``u_steer.phase_set[2]$_DFF_PP0_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 2
     - +0.132
     - ``scan_in[3]`` to ``spare_top_g077_sdfrbpq_0/SCD``

Multicycle paths
----------------

The constraints hold no multicycle path.
