.. Written by scripts/worst_paths.py from sign-off's timing tables of run r22

Worst setup endpoints of ``ted_partition``, run r22, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 14.5
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_matrix[31]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_lower_jones.re_low[1][0][11]$_DFF_P_/D``
     - inside the level
   * - 15.3
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_matrix[31]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_lower_jones.re_low[1][0][10]$_DFF_P_/D``
     - inside the level
   * - 15.4
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_matrix[14]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_lower_jones.im_low[0][1][9]$_DFF_P_/D``
     - inside the level
   * - 15.8
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.u_upper_jones.x_re[6]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_product_xx.a_re_b_re_high[11]$_DFF_P_/D``
     - inside the level
   * - 16.2
     - func
     - SS
     - setup
     - ``bin_start``
     - ``u_bin_input.start_q$_SDFF_PP0_/D``
     - port
   * - 16.3
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.u_upper_jones.y_im[0]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_product_xy.a_im_b_im_low[14]$_DFF_P_/D``
     - inside the level
   * - 16.4
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_matrix[19]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_lower_jones.im_low[0][1][9]$_DFF_P_/D``
     - inside the level
   * - 16.8
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.u_upper_jones.y_re[2]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_product_yy.a_re_b_re_low[13]$_DFF_P_/D``
     - inside the level
   * - 17.2
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_bin[41]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_lower_jones.im_high[0][0][10]$_DFF_P_/D``
     - inside the level
   * - 17.3
     - func
     - SS
     - setup
     - ``g_lane[1].u_lane.u_upper_jones.x_re[6]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_product_xx.a_im_b_re_high[14]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_partition``, run r22, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 8.9
     - func
     - FF
     - hold
     - ``core_rst_n``
     - ``core_reset_n$_DFF_P_/D``
     - port
   * - 8.9
     - shift
     - FF
     - hold
     - ``core_rst_n``
     - ``core_reset_n$_DFF_P_/D``
     - port
   * - 9.0
     - func
     - FF
     - hold
     - ``bin_valid``
     - ``u_bin_input.valid_q$_SDFF_PP0_/D``
     - port
   * - 9.0
     - shift
     - FF
     - hold
     - ``bin_valid``
     - ``u_bin_input.valid_q$_SDFF_PP0_/D``
     - port
   * - 9.5
     - func
     - FF
     - hold
     - ``u_coef_table.g_slot[9].slot_data[39]$_SDFF_PP0_/QN``
     - ``u_coef_table.active[9][39]$_SDFF_PP0_/D``
     - inside the level
   * - 9.5
     - shift
     - FF
     - hold
     - ``u_coef_table.g_slot[9].slot_data[39]$_SDFF_PP0_/QN``
     - ``u_coef_table.active[9][39]$_SDFF_PP0_/D``
     - inside the level
   * - 9.5
     - func
     - FF
     - hold
     - ``u_coef_table.g_slot[1].slot_data[18]$_SDFF_PP0_/QN``
     - ``u_coef_table.active[1][18]$_SDFF_PP0_/D``
     - inside the level
   * - 9.5
     - shift
     - FF
     - hold
     - ``u_coef_table.g_slot[1].slot_data[18]$_SDFF_PP0_/QN``
     - ``u_coef_table.active[1][18]$_SDFF_PP0_/D``
     - inside the level
   * - 9.5
     - func
     - FF
     - hold
     - ``u_bin_input.data_q[44]$_DFF_P_/QN``
     - ``u_sram.g_macro[0].u_regfile/wdata_in[44]``
     - inside the level
   * - 9.5
     - shift
     - FF
     - hold
     - ``u_bin_input.data_q[44]$_DFF_P_/QN``
     - ``u_sram.g_macro[0].u_regfile/wdata_in[44]``
     - inside the level
