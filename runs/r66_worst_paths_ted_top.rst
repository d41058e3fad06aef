.. Written by scripts/worst_paths.py from sign-off's timing tables of run r66

Worst setup endpoints of ``ted_top``, run r66, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 18.4
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][163]$_DFF_P_/QN``
     - ``u_combiner.sums[194]$_DFF_P_/D``
     - inside the level
   * - 18.7
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1170]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][160]$_DFF_P_/D``
     - inside the level
   * - 19.5
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[156]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[0][188]$_DFF_P_/D``
     - inside the level
   * - 19.9
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][163]$_DFF_P_/QN``
     - ``u_combiner.sums[185]$_DFF_P_/D``
     - inside the level
   * - 20.5
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[2][109]$_DFF_P_/QN``
     - ``u_combiner.sums[139]$_DFF_P_/D``
     - inside the level
   * - 21.5
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][163]$_DFF_P_/QN``
     - ``u_combiner.sums[186]$_DFF_P_/D``
     - inside the level
   * - 22.4
     - func
     - SS
     - setup
     - ``u_phase.y[0][0]$_DFF_P_/QN``
     - ``u_phase.x[1][16]$_DFF_P_/D``
     - inside the level
   * - 22.4
     - func
     - SS
     - setup
     - ``u_loop_filter.proportional[0]$_DFFE_PP_/QN``
     - ``u_loop_filter.tcorr_data[4]$_DFFE_PP_/D``
     - inside the level
   * - 22.8
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[2][109]$_DFF_P_/QN``
     - ``u_combiner.sums[136]$_DFF_P_/D``
     - inside the level
   * - 22.9
     - func
     - SS
     - setup
     - ``u_loop_filter.proportional[0]$_DFFE_PP_/QN``
     - ``u_loop_filter.tcorr_data[7]$_DFFE_PP_/D``
     - inside the level

Worst hold endpoints of ``ted_top``, run r66, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 8.6
     - func
     - FF
     - hold
     - ``u_combiner.pair_sum[0][105]$_DFF_P_/QN``
     - ``u_determinant.high_low[4][11]$_DFF_P_/SI``
     - inside the level
   * - 8.6
     - shift
     - FF
     - hold
     - ``u_combiner.pair_sum[0][105]$_DFF_P_/QN``
     - ``u_determinant.high_low[4][11]$_DFF_P_/SI``
     - inside the level
   * - 11.9
     - func
     - FF
     - hold
     - ``u_combiner.sums[117]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[13]$_DFFE_PP_/SI``
     - inside the level
   * - 11.9
     - shift
     - FF
     - hold
     - ``u_combiner.sums[117]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[13]$_DFFE_PP_/SI``
     - inside the level
   * - 12.8
     - func
     - FF
     - hold
     - ``u_combiner.pair_sum[1][153]$_DFF_P_/QN``
     - ``u_ring_node.config_core[32]$_DFF_P_/SI``
     - inside the level
   * - 12.8
     - shift
     - FF
     - hold
     - ``u_combiner.pair_sum[1][153]$_DFF_P_/QN``
     - ``u_ring_node.config_core[32]$_DFF_P_/SI``
     - inside the level
   * - 12.9
     - func
     - FF
     - hold
     - ``u_combiner.pair_sum[1][133]$_DFF_P_/QN``
     - ``u_loop_filter.proportional[0]$_DFFE_PP_/SI``
     - inside the level
   * - 12.9
     - shift
     - FF
     - hold
     - ``u_combiner.pair_sum[1][133]$_DFF_P_/QN``
     - ``u_loop_filter.proportional[0]$_DFFE_PP_/SI``
     - inside the level
   * - 13.0
     - func
     - FF
     - hold
     - ``u_ring_node.snapshot_holding[24]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[10]$_DFFE_PP_/SI``
     - inside the level
   * - 13.0
     - shift
     - FF
     - hold
     - ``u_ring_node.snapshot_holding[24]$_DFF_P_/QN``
     - ``u_loop_filter.integrator[10]$_DFFE_PP_/SI``
     - inside the level
