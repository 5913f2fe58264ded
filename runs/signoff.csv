name,figure,value
oeiras_svd,bench_samples_per_cycle,1
oeiras_svd,cell_area_um2,8080.16
oeiras_svd,core_area_um2,27776.6
oeiras_svd,die_area_um2,29265
oeiras_svd,excepted_endpoints,2066
oeiras_svd,exceptions,25
oeiras_svd,hold_slack_ns,0.006982
oeiras_svd,max_delays_ns,14.3
oeiras_svd,period_ns,1
oeiras_svd,power_mw,50.3193
oeiras_svd,setup_slack_ns,0.157178
oeiras_svd,synth_cells,45632
oeiras_svd,timed_endpoints,41278
oeiras_svd,wire_length_um,444321
oeiras_svd_1g2,bench_samples_per_cycle,1
oeiras_svd_1g2,cell_area_um2,8080.16
oeiras_svd_1g2,core_area_um2,27776.6
oeiras_svd_1g2,die_area_um2,29265
oeiras_svd_1g2,excepted_endpoints,2066
oeiras_svd_1g2,exceptions,25
oeiras_svd_1g2,hold_slack_ns,0.006982
oeiras_svd_1g2,max_delays_ns,13.966
oeiras_svd_1g2,period_ns,0.833
oeiras_svd_1g2,power_mw,59.597
oeiras_svd_1g2,setup_slack_ns,0.052036
oeiras_svd_1g2,synth_cells,45632
oeiras_svd_1g2,timed_endpoints,41278
oeiras_svd_1g2,wire_length_um,444321
oeiras_svd_gap_count,bench_samples_per_cycle,1
oeiras_svd_gap_count,cell_area_um2,6783.74
oeiras_svd_gap_count,core_area_um2,27776.6
oeiras_svd_gap_count,die_area_um2,29265
oeiras_svd_gap_count,excepted_endpoints,2048
oeiras_svd_gap_count,exceptions,25
oeiras_svd_gap_count,hold_slack_ns,0.008853
oeiras_svd_gap_count,max_delays_ns,14.3
oeiras_svd_gap_count,period_ns,1
oeiras_svd_gap_count,power_mw,75.6783
oeiras_svd_gap_count,setup_slack_ns,0.046024
oeiras_svd_gap_count,synth_cells,39607
oeiras_svd_gap_count,timed_endpoints,33660
oeiras_svd_gap_count,wire_length_um,411400
oeiras_svd_gap_events,bench_samples_per_cycle,1
oeiras_svd_gap_events,cell_area_um2,6997.54
oeiras_svd_gap_events,core_area_um2,27776.6
oeiras_svd_gap_events,die_area_um2,29265
oeiras_svd_gap_events,excepted_endpoints,2048
oeiras_svd_gap_events,exceptions,25
oeiras_svd_gap_events,hold_slack_ns,0.007785
oeiras_svd_gap_events,max_delays_ns,14.3
oeiras_svd_gap_events,period_ns,1
oeiras_svd_gap_events,power_mw,76.0742
oeiras_svd_gap_events,setup_slack_ns,0.048387
oeiras_svd_gap_events,synth_cells,40085
oeiras_svd_gap_events,timed_endpoints,34164
oeiras_svd_gap_events,wire_length_um,405325
