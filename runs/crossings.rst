Clock crossings
===============

Every crossing between clk_bf, clk_half and clk_qtr is timed on the flat design, the partitions
inside the top, in functional mode with ``constraints/dbf_top_func.sdc``, one session for each of
the slow and fast corners. The parasitics are extracted.

The clocks are propagated. The skew is the capture register's clock latency less the launch
register's, each midway between its early and late arrival, for the worst path of the crossing.

The endpoint count is the number of endpoints that the crossing reaches, with one path to each.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Corner
     - Check
     - Endpoints
     - Worst slack (ns)
     - Skew (ns)
     - Worst path
   * - clk_bf
     - clk_half
     - slow
     - setup
     - 1089
     - +1.872
     - -0.015
     - ``u_regs.command_wdata[15]$_DFFE_PP_/Q`` to ``u_steer.g_traj[3].u_ram.u_macro/A_DIN[47]``
   * - clk_bf
     - clk_half
     - slow
     - hold
     - 1089
     - +0.256
     - port
     - ``scan_in[2]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_qtr
     - slow
     - setup
     - 90
     - +1.681
     - -0.004
     - ``u_clk_rst.core_release$_DFF_PN0_/Q`` to ``u_cnv_in.elem_valid[0]$_DFF_PP0_/RESET_B``
   * - clk_bf
     - clk_qtr
     - slow
     - hold
     - 90
     - +0.226
     - port
     - ``scan_in[3]`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_bf
     - slow
     - setup
     - 1038
     - +1.873
     - +0.004
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.traj_held[17]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - slow
     - hold
     - 1038
     - +0.571
     - +0.192
     - ``u_steer.traj_rdata[41]$_DFFE_PP_/Q`` to ``u_regs.traj_held[9]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_qtr
     - slow
     - setup
     - 0
     - no path
     - 
     - 
   * - clk_half
     - clk_qtr
     - slow
     - hold
     - 0
     - no path
     - 
     - 
   * - clk_qtr
     - clk_bf
     - slow
     - setup
     - 268
     - +0.997
     - -0.162
     - ``u_part1/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part1/g_element[1].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - slow
     - hold
     - 268
     - +0.282
     - -0.103
     - ``u_part2/u_part_write.write_index[8]$_DFFE_PN0P_/Q`` to ``u_part2/g_element[2].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_half
     - slow
     - setup
     - 167
     - +7.511
     - +0.085
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.sample_count[15]$_DFFE_PP0P_/D``
   * - clk_qtr
     - clk_half
     - slow
     - hold
     - 167
     - +0.766
     - +0.046
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.running[2]$_DFF_PP0_/D``
   * - clk_bf
     - clk_half
     - fast
     - setup
     - 1089
     - +4.168
     - port
     - ``scan_in[2]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_half
     - fast
     - hold
     - 1089
     - +0.078
     - port
     - ``scan_in[2]`` to ``u_steer.traj_rdata[60]$_DFFE_PP_/SCD``
   * - clk_bf
     - clk_qtr
     - fast
     - setup
     - 90
     - +3.362
     - port
     - ``scan_in[7]`` to ``u_part0/u_part_write.write_index[7]$_DFFE_PN0P_/SCD``
   * - clk_bf
     - clk_qtr
     - fast
     - hold
     - 90
     - +0.053
     - port
     - ``scan_in[3]`` to ``u_cnv_in.elem_valid[3]$_DFF_PP0_/SCD``
   * - clk_half
     - clk_bf
     - fast
     - setup
     - 1038
     - +4.564
     - +0.002
     - ``u_steer.traj_done$_DFFE_PP0P_/Q`` to ``u_regs.traj_held[17]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_bf
     - fast
     - hold
     - 1038
     - +0.118
     - +0.160
     - ``u_steer.traj_rdata[41]$_DFFE_PP_/Q`` to ``u_regs.traj_held[9]$_DFFE_PP0P_/D``
   * - clk_half
     - clk_qtr
     - fast
     - setup
     - 0
     - no path
     - 
     - 
   * - clk_half
     - clk_qtr
     - fast
     - hold
     - 0
     - no path
     - 
     - 
   * - clk_qtr
     - clk_bf
     - fast
     - setup
     - 268
     - +4.142
     - -0.069
     - ``u_part1/u_part_write.write_index[0]$_DFFE_PN0P_/Q`` to ``u_part1/g_element[1].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_bf
     - fast
     - hold
     - 268
     - +0.090
     - -0.047
     - ``u_part2/u_part_write.write_index[8]$_DFFE_PN0P_/Q`` to ``u_part2/g_element[2].u_ram.u_macro/B_ADDR[7]``
   * - clk_qtr
     - clk_half
     - fast
     - setup
     - 167
     - +10.694
     - +0.035
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.sample_count[15]$_DFFE_PP0P_/D``
   * - clk_qtr
     - clk_half
     - fast
     - hold
     - 167
     - +0.284
     - +0.015
     - ``u_cnv_in.next_valid$_DFF_PP0_/Q`` to ``u_steer.running[2]$_DFF_PP0_/D``

Multicycle paths
----------------

The constraints hold no multicycle path.
