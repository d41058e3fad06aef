.. Written by scripts/worst_paths.py from sign-off's timing tables of run r39

Worst setup endpoints of ``ted_top``, run r39, slack in ps.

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
   * - 11.8
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1014]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][214]$_DFF_P_/D``
     - inside the level
   * - 12.1
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[676]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[1][80]$_DFF_P_/D``
     - inside the level
   * - 13.5
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1066]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][52]$_DFF_P_/D``
     - inside the level
   * - 15.8
     - func
     - SS
     - setup
     - ``u_combiner.corr_data_q[1170]$_DFF_P_/QN``
     - ``u_combiner.pair_sum[2][161]$_DFF_P_/D``
     - inside the level
   * - 15.9
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][189]$_DFF_P_/QN``
     - ``u_combiner.sums[219]$_DFF_P_/D``
     - inside the level
   * - 15.9
     - func
     - SS
     - setup
     - ``u_normalize.normalized[66]$_DFF_P_/QN``
     - ``u_determinant.high_low[7][11]$_DFF_P_/D``
     - inside the level
   * - 16.1
     - func
     - SS
     - setup
     - ``u_normalize.normalized[80]$_DFF_P_/QN``
     - ``u_determinant.high_high[7][11]$_DFF_P_/D``
     - inside the level
   * - 16.2
     - func
     - SS
     - setup
     - ``u_normalize.normalized[73]$_DFF_P_/QN``
     - ``u_determinant.low_low[7][11]$_DFF_P_/D``
     - inside the level
   * - 16.3
     - func
     - SS
     - setup
     - ``u_combiner.pair_sum[0][189]$_DFF_P_/QN``
     - ``u_combiner.sums[223]$_DFF_P_/D``
     - inside the level

Worst hold endpoints of ``ted_top``, run r39, slack in ps.

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - Corner
     - Check
     - Startpoint
     - Endpoint
     - Class
   * - 8.5
     - func
     - FF
     - hold
     - ``u_combiner.sums[82]$_DFF_P_/QN``
     - ``u_normalize.held_sums[82]$_DFF_P_/D``
     - inside the level
   * - 8.5
     - shift
     - FF
     - hold
     - ``u_combiner.sums[82]$_DFF_P_/QN``
     - ``u_normalize.held_sums[82]$_DFF_P_/D``
     - inside the level
   * - 8.8
     - func
     - FF
     - hold
     - ``u_combiner.sums[81]$_DFF_P_/QN``
     - ``u_normalize.held_sums[81]$_DFF_P_/D``
     - inside the level
   * - 8.8
     - shift
     - FF
     - hold
     - ``u_combiner.sums[81]$_DFF_P_/QN``
     - ``u_normalize.held_sums[81]$_DFF_P_/D``
     - inside the level
   * - 9.1
     - func
     - FF
     - hold
     - ``u_normalize.normalized[65]$_DFF_P_/QN``
     - ``u_normalize.normalized[40]$_DFF_P_/SI``
     - inside the level
   * - 9.1
     - shift
     - FF
     - hold
     - ``u_normalize.normalized[65]$_DFF_P_/QN``
     - ``u_normalize.normalized[40]$_DFF_P_/SI``
     - inside the level
   * - 9.6
     - func
     - FF
     - hold
     - ``u_determinant.high_low[2][0]$_DFF_P_/QN``
     - ``u_determinant.low_high[1][9]$_DFF_P_/SI``
     - inside the level
   * - 9.6
     - shift
     - FF
     - hold
     - ``u_determinant.high_low[2][0]$_DFF_P_/QN``
     - ``u_determinant.low_high[1][9]$_DFF_P_/SI``
     - inside the level
   * - 9.7
     - func
     - FF
     - hold
     - ``u_determinant.high_high[6][4]$_DFF_P_/QN``
     - ``u_determinant.low_low[4][8]$_DFF_P_/SI``
     - inside the level
   * - 9.7
     - shift
     - FF
     - hold
     - ``u_determinant.high_high[6][4]$_DFF_P_/QN``
     - ``u_determinant.low_low[4][8]$_DFF_P_/SI``
     - inside the level
