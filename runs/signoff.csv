name,figure,value
ring_hough,bench_axis_cycles,2185.55
ring_hough,bench_center_cycles_per_hit,16
ring_hough,bench_event_period_cycles,3611.55
ring_hough,bench_vote_lanes,4
ring_hough,bench_window_end_ns,297345
ring_hough,bench_window_start_ns,88432.5
ring_hough,cell_area_um2,940667
ring_hough,center_stage_load,1
ring_hough,core_area_um2,3.43909e+06
ring_hough,die_area_um2,3.49628e+06
ring_hough,excepted_endpoints,31924
ring_hough,exceptions,12
ring_hough,hold_slack_ns,0.118225
ring_hough,max_delays_ns,23.75
ring_hough,period_ns,7.5
ring_hough,power_mw,67.8559
ring_hough,setup_slack_ns,0.581507
ring_hough,synth_cells,37798
ring_hough,timed_endpoints,76636
ring_hough,wire_length_um,2.85966e+06
ring_hough-eco,bench_axis_cycles,2185.55
ring_hough-eco,bench_center_cycles_per_hit,16
ring_hough-eco,bench_event_period_cycles,3611.55
ring_hough-eco,bench_vote_lanes,4
ring_hough-eco,bench_window_end_ns,297345
ring_hough-eco,bench_window_start_ns,88432.5
ring_hough-eco,cell_area_um2,940667
ring_hough-eco,center_stage_load,1
ring_hough-eco,core_area_um2,3.43909e+06
ring_hough-eco,die_area_um2,3.49628e+06
ring_hough-eco,excepted_endpoints,31992
ring_hough-eco,exceptions,12
ring_hough-eco,hold_slack_ns,0.113542
ring_hough-eco,max_delays_ns,23.75
ring_hough-eco,period_ns,7.5
ring_hough-eco,power_mw,67.9439
ring_hough-eco,setup_slack_ns,0.569897
ring_hough-eco,synth_cells,37930
ring_hough-eco,timed_endpoints,76789
ring_hough-eco,wire_length_um,2.89047e+06
ring_hough_compact,bench_axis_cycles,2185.55
ring_hough_compact,bench_center_cycles_per_hit,16
ring_hough_compact,bench_event_period_cycles,3611.55
ring_hough_compact,bench_vote_lanes,4
ring_hough_compact,bench_window_end_ns,297345
ring_hough_compact,bench_window_start_ns,88432.5
ring_hough_compact,cell_area_um2,871828
ring_hough_compact,center_stage_load,1
ring_hough_compact,core_area_um2,2.80328e+06
ring_hough_compact,die_area_um2,2.85494e+06
ring_hough_compact,excepted_endpoints,31992
ring_hough_compact,exceptions,12
ring_hough_compact,hold_slack_ns,0.090958
ring_hough_compact,max_delays_ns,23.75
ring_hough_compact,period_ns,7.5
ring_hough_compact,power_mw,54.5022
ring_hough_compact,setup_slack_ns,0.398041
ring_hough_compact,synth_cells,29631
ring_hough_compact,timed_endpoints,78787
ring_hough_compact,wire_length_um,2.59776e+06
ring_hough_fast,bench_axis_cycles,2188.82
ring_hough_fast,bench_center_cycles_per_hit,16
ring_hough_fast,bench_event_period_cycles,3612.82
ring_hough_fast,bench_vote_lanes,4
ring_hough_fast,bench_window_end_ns,264374
ring_hough_fast,bench_window_start_ns,78618.8
ring_hough_fast,cell_area_um2,942673
ring_hough_fast,center_stage_load,1
ring_hough_fast,core_area_um2,2.80328e+06
ring_hough_fast,die_area_um2,2.85494e+06
ring_hough_fast,excepted_endpoints,34016
ring_hough_fast,exceptions,12
ring_hough_fast,hold_slack_ns,0.069538
ring_hough_fast,max_delays_ns,23.333
ring_hough_fast,period_ns,6.666
ring_hough_fast,power_mw,63.1939
ring_hough_fast,setup_slack_ns,0.24855
ring_hough_fast,synth_cells,33247
ring_hough_fast,timed_endpoints,83503
ring_hough_fast,wire_length_um,2.84811e+06
