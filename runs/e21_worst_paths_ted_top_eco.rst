.. Written by scripts/worst_paths.py from sign-off's timing tables of run e21

Worst setup endpoints of ``ted_top``, run e21, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 8.3
     - func
     - SS
     - setup
     - ``u_ring_node.config_core[24]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[21]$_DFFE_PP_/D``
     - inside the level
   * - 10.9
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[676]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[1][80]$_DFF_P_/D``
     - inside the level
   * - 11.1
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[130]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][161]$_DFF_P_/D``
     - inside the level
   * - 11.8
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1014]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][214]$_DFF_P_/D``
     - inside the level
   * - 11.9
     - func
     - SS
     - setup
     - ``u_ring_node.config_core[24]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[22]$_DFFE_PP_/D``
     - inside the level
   * - 12.9
     - func
     - SS
     - setup
     - ``u_ring_node.config_core[24]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[15]$_DFFE_PP_/D``
     - inside the level
   * - 13.5
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1066]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][52]$_DFF_P_/D``
     - inside the level
   * - 14.3
     - func
     - SS
     - setup
     - ``u_ring_node.config_core[24]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[18]$_DFFE_PP_/D``
     - inside the level
   * - 14.7
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][189]$_DFF_P_/QN``
     - ``u_combiner.sums[219]$_DFF_P_/D``
     - inside the level
   * - 15.0
     - func
     - SS
     - setup
     - ``u_normalize.normalized[66]$_DFF_P_/QN``
     - ``u_determinant.high_low[7][11]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_top``, run e21, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 7.7
     - func
     - FF
     - hold
     - ``u_combiner.sums[82]$_DFF_P_/QN``
     - ``u_normalize.held_sums[82]$_DFF_P_/D``
     - inside the level
   * - 7.7
     - shift
     - FF
     - hold
     - ``u_combiner.sums[82]$_DFF_P_/QN``
     - ``u_normalize.held_sums[82]$_DFF_P_/D``
     - inside the level
   * - 8.0
     - func
     - FF
     - hold
     - ``u_combiner.sums[81]$_DFF_P_/QN``
     - ``u_normalize.held_sums[81]$_DFF_P_/D``
     - inside the level
   * - 8.0
     - shift
     - FF
     - hold
     - ``u_combiner.sums[81]$_DFF_P_/QN``
     - ``u_normalize.held_sums[81]$_DFF_P_/D``
     - inside the level
   * - 8.1
     - func
     - FF
     - hold
     - ``u_ring_node.snapshot[38]$_DFF_P_/QN``
     - ``u_ring_node.master[23]$_DFFE_PP_/SI``
     - inside the level
   * - 8.1
     - shift
     - FF
     - hold
     - ``u_ring_node.snapshot[38]$_DFF_P_/QN``
     - ``u_ring_node.master[23]$_DFFE_PP_/SI``
     - inside the level
   * - 8.3
     - func
     - FF
     - hold
     - ``u_normalize.normalized[65]$_DFF_P_/QN``
     - ``u_normalize.normalized[40]$_DFF_P_/SI``
     - inside the level
   * - 8.3
     - shift
     - FF
     - hold
     - ``u_normalize.normalized[65]$_DFF_P_/QN``
     - ``u_normalize.normalized[40]$_DFF_P_/SI``
     - inside the level
   * - 8.9
     - func
     - FF
     - hold
     - ``u_determinant.high_high[6][4]$_DFF_P_/QN``
     - ``u_determinant.low_low[4][8]$_DFF_P_/SI``
     - inside the level
   * - 8.9
     - shift
     - FF
     - hold
     - ``u_determinant.high_high[6][4]$_DFF_P_/QN``
     - ``u_determinant.low_low[4][8]$_DFF_P_/SI``
     - inside the level
