.. Written by scripts/worst_paths.py from sign-off's timing tables of run r39

Worst setup endpoints of ``ted_partition``, run r39, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 19.6
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_matrix[46]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_lower_jones.im_high[1][1][8]$_DFF_P_/D``
     - inside the level
   * - 23.6
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.accumulator[4][0]$_SDFF_PP0_/QN``
     - ``u_lane_sum.corr_data[128]$_SDFFE_PP0P_/D``
     - inside the level
   * - 23.9
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_bin[57]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_lower_jones.re_high[1][1][11]$_DFF_P_/D``
     - inside the level
   * - 23.9
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_lower_bin[57]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_lower_jones.re_high[1][1][10]$_DFF_P_/D``
     - inside the level
   * - 24.4
     - func
     - SS
     - setup
     - ``g_lane[1].u_lane.u_product_xx.a_re_b_re_low[0]$_DFF_P_/QN``
     - ``g_lane[1].u_lane.u_product_xx.re[20]$_DFF_P_/D``
     - inside the level
   * - 25.3
     - func
     - SS
     - setup
     - ``u_pair_stage.lane_upper_matrix[37]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_upper_jones.im_low[1][1][11]$_DFF_P_/D``
     - inside the level
   * - 25.4
     - func
     - SS
     - setup
     - ``g_lane[1].u_lane.accumulator[6][0]$_SDFF_PP0_/QN``
     - ``u_lane_sum.corr_data[181]$_SDFFE_PP0P_/D``
     - inside the level
   * - 25.4
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.u_product_xx.a_im_b_im_low[0]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_product_xx.re[20]$_DFF_P_/D``
     - inside the level
   * - 26.9
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.accumulator[3][0]$_SDFF_PP0_/QN``
     - ``u_lane_sum.corr_data[103]$_SDFFE_PP0P_/D``
     - inside the level
   * - 27.1
     - func
     - SS
     - setup
     - ``g_lane[0].u_lane.u_product_xx.a_re_b_re_low[0]$_DFF_P_/QN``
     - ``g_lane[0].u_lane.u_product_xx.re[19]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_partition``, run r39, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 10.2
     - func
     - FF
     - hold
     - ``u_coef_table.g_slot[7].slot_data[37]$_SDFF_PP0_/QN``
     - ``u_coef_table.active[7][37]$_SDFF_PP0_/D``
     - inside the level
   * - 10.2
     - shift
     - FF
     - hold
     - ``u_coef_table.g_slot[7].slot_data[37]$_SDFF_PP0_/QN``
     - ``u_coef_table.active[7][37]$_SDFF_PP0_/D``
     - inside the level
   * - 10.6
     - func
     - FF
     - hold
     - ``u_lane_sum.corr_data[38]$_SDFFE_PP0P_/QN``
     - ``u_lane_sum.corr_data[58]$_SDFFE_PP0P_/SI``
     - inside the level
   * - 10.6
     - shift
     - FF
     - hold
     - ``u_lane_sum.corr_data[38]$_SDFFE_PP0P_/QN``
     - ``u_lane_sum.corr_data[58]$_SDFFE_PP0P_/SI``
     - inside the level
   * - 10.7
     - func
     - FF
     - hold
     - ``u_coef_table.g_slot[7].slot_data[42]$_SDFF_PP0_/QN``
     - ``u_coef_table.g_slot[11].slot_data[42]$_SDFF_PP0_/SI``
     - inside the level
   * - 10.7
     - shift
     - FF
     - hold
     - ``u_coef_table.g_slot[7].slot_data[42]$_SDFF_PP0_/QN``
     - ``u_coef_table.g_slot[11].slot_data[42]$_SDFF_PP0_/SI``
     - inside the level
   * - 10.8
     - func
     - FF
     - hold
     - ``u_coef_table.g_slot[2].slot_data[18]$_SDFF_PP0_/QN``
     - ``u_coef_table.g_slot[1].slot_data[36]$_SDFF_PP0_/SI``
     - inside the level
   * - 10.8
     - shift
     - FF
     - hold
     - ``u_coef_table.g_slot[2].slot_data[18]$_SDFF_PP0_/QN``
     - ``u_coef_table.g_slot[1].slot_data[36]$_SDFF_PP0_/SI``
     - inside the level
   * - 10.9
     - func
     - FF
     - hold
     - ``u_lane_sum.corr_data[191]$_SDFFE_PP0P_/QN``
     - ``u_lane_sum.corr_data[171]$_SDFFE_PP0P_/SI``
     - inside the level
   * - 10.9
     - shift
     - FF
     - hold
     - ``u_lane_sum.corr_data[191]$_SDFFE_PP0P_/QN``
     - ``u_lane_sum.corr_data[171]$_SDFFE_PP0P_/SI``
     - inside the level
