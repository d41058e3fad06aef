.. Written by scripts/worst_paths.py from sign-off's timing tables of run r54

Worst setup endpoints of ``ted_top``, run r54, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 9.8
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[104]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][134]$_DFF_P_/D``
     - inside the level
   * - 14.3
     - func
     - SS
     - setup
     - ``u_determinant.product[7][0]$_DFF_P_/QN``
     - ``u_determinant.det_im[15]$_DFF_P_/D``
     - inside the level
   * - 15.0
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[104]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][133]$_DFF_P_/D``
     - inside the level
   * - 15.5
     - func
     - SS
     - setup
     - ``u_determinant.product[7][0]$_DFF_P_/QN``
     - ``u_determinant.det_im[16]$_DFF_P_/D``
     - inside the level
   * - 15.7
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[182]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][214]$_DFF_P_/D``
     - inside the level
   * - 16.0
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[208]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][26]$_DFF_P_/D``
     - inside the level
   * - 16.1
     - func
     - SS
     - setup
     - ``u_determinant.high_low[4][0]$_DFF_P_/QN``
     - ``u_determinant.product[4][20]$_DFF_P_/D``
     - inside the level
   * - 16.4
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[702]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[1][107]$_DFF_P_/D``
     - inside the level
   * - 16.4
     - func
     - SS
     - setup
     - ``u_phase.x[2][5]$_DFF_P_/QN``
     - ``u_phase.x[3][17]$_DFF_P_/D``
     - inside the level
   * - 16.5
     - func
     - SS
     - setup
     - ``u_normalize.normalized[75]$_DFF_P_/QN``
     - ``u_determinant.low_low[7][11]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_top``, run r54, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 8.8
     - func
     - FF
     - hold
     - ``u_ring_node.snapshot_holding[26]$_DFF_P_/QN``
     - ``u_combiner.sums[134]$_DFF_P_/SI``
     - inside the level
   * - 8.8
     - shift
     - FF
     - hold
     - ``u_ring_node.snapshot_holding[26]$_DFF_P_/QN``
     - ``u_combiner.sums[134]$_DFF_P_/SI``
     - inside the level
   * - 9.3
     - func
     - FF
     - hold
     - ``u_ring_node.snapshot_holding[34]$_DFF_P_/QN``
     - ``u_ring_node.reload_wanted$_DFFE_PP_/SI``
     - inside the level
   * - 9.3
     - shift
     - FF
     - hold
     - ``u_ring_node.snapshot_holding[34]$_DFF_P_/QN``
     - ``u_ring_node.reload_wanted$_DFFE_PP_/SI``
     - inside the level
   * - 9.4
     - func
     - FF
     - hold
     - ``u_coef_fanout.pin_data[78]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[88]$_DFF_P_/SI``
     - inside the level
   * - 9.4
     - shift
     - FF
     - hold
     - ``u_coef_fanout.pin_data[78]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[88]$_DFF_P_/SI``
     - inside the level
   * - 9.6
     - func
     - FF
     - hold
     - ``u_coef_fanout.pin_data[81]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[93]$_DFF_P_/SI``
     - inside the level
   * - 9.6
     - shift
     - FF
     - hold
     - ``u_coef_fanout.pin_data[81]$_DFF_P_/QN``
     - ``u_coef_fanout.pin_data[93]$_DFF_P_/SI``
     - inside the level
   * - 9.7
     - func
     - FF
     - hold
     - ``u_ring_node.config_core[33]$_DFF_P_/QN``
     - ``u_combiner.sums[165]$_DFF_P_/SI``
     - inside the level
   * - 9.7
     - shift
     - FF
     - hold
     - ``u_ring_node.config_core[33]$_DFF_P_/QN``
     - ``u_combiner.sums[165]$_DFF_P_/SI``
     - inside the level
