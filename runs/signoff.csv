name,figure,value
ted_partition,bench_correction_interval_cycles,12
ted_partition,bench_interpolator_phase,1.02029e+06
ted_partition,bench_loop_latency_cycles,37
ted_partition,cell_area_um2,5310.66
ted_partition,core_area_um2,7425.54
ted_partition,die_area_um2,7827.01
ted_partition,excepted_endpoints,2462
ted_partition,exceptions,11
ted_partition,hold_slack_ns,0.010186
ted_partition,max_delays_ns,0.67797
ted_partition,period_ns,0.67797
ted_partition,power_mw,51.2686
ted_partition,setup_slack_ns,0.019593
ted_partition,synth_cells,30666
ted_partition,timed_endpoints,27459
ted_partition,wire_length_um,163563
ted_top,bench_correction_interval_cycles,12
ted_top,bench_interpolator_phase,1.02029e+06
ted_top,bench_loop_latency_cycles,37
ted_top,cell_area_um2,3864.24
ted_top,core_area_um2,69797.2
ted_top,die_area_um2,71122.9
ted_top,excepted_endpoints,514
ted_top,exceptions,14
ted_top,hold_slack_ns,0.008627
ted_top,max_delays_ns,0.67797
ted_top,period_ns,0.67797
ted_top,power_mw,321.694
ted_top,setup_slack_ns,0.018363
ted_top,synth_cells,17451
ted_top,timed_endpoints,24213
ted_top,wire_length_um,352080
