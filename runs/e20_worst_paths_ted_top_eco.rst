.. Written by scripts/worst_paths.py from sign-off's timing tables of run e20

Worst setup endpoints of ``ted_top``, run e20, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 11.1
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[130]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][161]$_DFF_P_/D``
     - inside the level
   * - 11.6
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[676]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[1][80]$_DFF_P_/D``
     - inside the level
   * - 11.8
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1014]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][214]$_DFF_P_/D``
     - inside the level
   * - 13.5
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1066]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][52]$_DFF_P_/D``
     - inside the level
   * - 15.4
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][189]$_DFF_P_/QN``
     - ``u_combiner.sums[219]$_DFF_P_/D``
     - inside the level
   * - 15.6
     - func
     - SS
     - setup
     - ``u_normalize.normalized[66]$_DFF_P_/QN``
     - ``u_determinant.high_low[7][11]$_DFF_P_/D``
     - inside the level
   * - 15.8
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1170]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][161]$_DFF_P_/D``
     - inside the level
   * - 15.8
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][189]$_DFF_P_/QN``
     - ``u_combiner.sums[223]$_DFF_P_/D``
     - inside the level
   * - 15.8
     - func
     - SS
     - setup
     - ``u_normalize.normalized[80]$_DFF_P_/QN``
     - ``u_determinant.high_high[7][11]$_DFF_P_/D``
     - inside the level
   * - 15.9
     - func
     - SS
     - setup
     - ``u_normalize.normalized[73]$_DFF_P_/QN``
     - ``u_determinant.low_low[7][11]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_top``, run e20, slack in ps.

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
     - FF
     - hold
     - ``u_combiner.sums[82]$_DFF_P_/QN``
     - ``u_normalize.held_sums[82]$_DFF_P_/D``
     - inside the level
   * - 8.3
     - shift
     - FF
     - hold
     - ``u_combiner.sums[82]$_DFF_P_/QN``
     - ``u_normalize.held_sums[82]$_DFF_P_/D``
     - inside the level
   * - 8.6
     - func
     - FF
     - hold
     - ``u_combiner.sums[81]$_DFF_P_/QN``
     - ``u_normalize.held_sums[81]$_DFF_P_/D``
     - inside the level
   * - 8.6
     - shift
     - FF
     - hold
     - ``u_combiner.sums[81]$_DFF_P_/QN``
     - ``u_normalize.held_sums[81]$_DFF_P_/D``
     - inside the level
   * - 8.9
     - func
     - FF
     - hold
     - ``u_normalize.normalized[65]$_DFF_P_/QN``
     - ``u_normalize.normalized[40]$_DFF_P_/SI``
     - inside the level
   * - 8.9
     - shift
     - FF
     - hold
     - ``u_normalize.normalized[65]$_DFF_P_/QN``
     - ``u_normalize.normalized[40]$_DFF_P_/SI``
     - inside the level
   * - 9.1
     - func
     - FF
     - hold
     - ``u_ring_node.master[57]$_DFFE_PP_/QN``
     - ``u_ring_node.reload_holding[57]$_DFF_P_/D``
     - inside the level
   * - 9.1
     - shift
     - FF
     - hold
     - ``u_ring_node.master[57]$_DFFE_PP_/QN``
     - ``u_ring_node.reload_holding[57]$_DFF_P_/D``
     - inside the level
   * - 9.4
     - func
     - FF
     - hold
     - ``u_determinant.high_low[2][0]$_DFF_P_/QN``
     - ``u_determinant.low_high[1][9]$_DFF_P_/SI``
     - inside the level
   * - 9.4
     - shift
     - FF
     - hold
     - ``u_determinant.high_low[2][0]$_DFF_P_/QN``
     - ``u_determinant.low_high[1][9]$_DFF_P_/SI``
     - inside the level
