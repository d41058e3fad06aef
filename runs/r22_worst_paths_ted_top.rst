.. Written by scripts/worst_paths.py from sign-off's timing tables of run r22

Worst setup endpoints of ``ted_top``, run r22, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 22.9
     - func
     - SS
     - setup
     - ``u_phase.x[4][8]$_DFF_P_/QN``
     - ``u_phase.x[5][15]$_DFF_P_/D``
     - inside the level
   * - 23.2
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][189]$_DFF_P_/QN``
     - ``u_combiner.sums[223]$_DFF_P_/D``
     - inside the level
   * - 23.7
     - func
     - SS
     - setup
     - ``u_phase.y[3][17]$_DFF_P_/QN``
     - ``u_phase.x[4][14]$_DFF_P_/D``
     - inside the level
   * - 23.9
     - func
     - SS
     - setup
     - ``u_phase.y[0][1]$_DFF_P_/QN``
     - ``u_phase.y[1][17]$_DFF_P_/D``
     - inside the level
   * - 24.2
     - func
     - SS
     - setup
     - ``u_phase.y[2][17]$_DFF_P_/QN``
     - ``u_phase.y[3][17]$_DFF_P_/D``
     - inside the level
   * - 24.5
     - func
     - SS
     - setup
     - ``u_phase.y[1][17]$_DFF_P_/QN``
     - ``u_phase.y[2][17]$_DFF_P_/D``
     - inside the level
   * - 24.6
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][56]$_DFF_P_/QN``
     - ``u_combiner.sums[83]$_DFF_P_/D``
     - inside the level
   * - 24.9
     - func
     - SS
     - setup
     - ``u_phase.x[1][2]$_DFF_P_/QN``
     - ``u_phase.x[2][14]$_DFF_P_/D``
     - inside the level
   * - 25.2
     - func
     - SS
     - setup
     - ``u_determinant.low_low[5][6]$_DFF_P_/QN``
     - ``u_determinant.product[5][22]$_DFF_P_/D``
     - inside the level
   * - 25.5
     - func
     - SS
     - setup
     - ``u_normalize.normalized[56]$_DFF_P_/QN``
     - ``u_determinant.high_low[6][11]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_top``, run r22, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 11.9
     - func
     - FF
     - hold
     - ``u_coef_fanout.pin_data[24]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[31]$_DFF_P_/SI``
     - inside the level
   * - 11.9
     - shift
     - FF
     - hold
     - ``u_coef_fanout.pin_data[24]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[31]$_DFF_P_/SI``
     - inside the level
   * - 12.1
     - func
     - FF
     - hold
     - ``u_coef_fanout.pin_data[27]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[32]$_DFF_P_/SI``
     - inside the level
   * - 12.1
     - shift
     - FF
     - hold
     - ``u_coef_fanout.pin_data[27]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[32]$_DFF_P_/SI``
     - inside the level
   * - 12.2
     - func
     - FF
     - hold
     - ``u_coef_fanout.pin_data[29]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[36]$_DFF_P_/SI``
     - inside the level
   * - 12.2
     - shift
     - FF
     - hold
     - ``u_coef_fanout.pin_data[29]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[36]$_DFF_P_/SI``
     - inside the level
   * - 12.3
     - func
     - FF
     - hold
     - ``u_coef_fanout.pin_data[10]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[18]$_DFF_P_/SI``
     - inside the level
   * - 12.3
     - shift
     - FF
     - hold
     - ``u_coef_fanout.pin_data[10]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[18]$_DFF_P_/SI``
     - inside the level
   * - 12.3
     - func
     - FF
     - hold
     - ``u_combiner.corr_data_q[910]$_DFF_P_/QN``
     - ``u_combiner.corr_data_q[933]$_DFF_P_/SI``
     - inside the level
   * - 12.3
     - shift
     - FF
     - hold
     - ``u_combiner.corr_data_q[910]$_DFF_P_/QN``
     - ``u_combiner.corr_data_q[933]$_DFF_P_/SI``
     - inside the level
