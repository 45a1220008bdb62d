name,figure,value
huambo_ulc,bench_egress_latency_cycles,4096
huambo_ulc,bench_occasion_cycles,2048
huambo_ulc,cell_area_um2,564195
huambo_ulc,core_area_um2,1.08426e+07
huambo_ulc,die_area_um2,1.09941e+07
huambo_ulc,excepted_endpoints,624
huambo_ulc,exceptions,13
huambo_ulc,hold_slack_ns,0.102477
huambo_ulc,max_delays_ns,7.5
huambo_ulc,period_ns,7.692
huambo_ulc,power_mw,245.621
huambo_ulc,setup_slack_ns,0.462983
huambo_ulc,synth_cells,27058
huambo_ulc,timed_endpoints,18500
huambo_ulc,wire_length_um,2.80966e+06
huambo_ulc_eco,bench_egress_latency_cycles,4096
huambo_ulc_eco,bench_occasion_cycles,2048
huambo_ulc_eco,cell_area_um2,545666
huambo_ulc_eco,core_area_um2,1.03049e+07
huambo_ulc_eco,die_area_um2,1.04526e+07
huambo_ulc_eco,excepted_endpoints,622
huambo_ulc_eco,exceptions,13
huambo_ulc_eco,hold_slack_ns,0.107643
huambo_ulc_eco,max_delays_ns,7.5
huambo_ulc_eco,period_ns,7.692
huambo_ulc_eco,power_mw,244.675
huambo_ulc_eco,setup_slack_ns,0.42763
huambo_ulc_eco,synth_cells,26279
huambo_ulc_eco,timed_endpoints,18030
huambo_ulc_eco,wire_length_um,2.63818e+06
huambo_ulc_eco2,bench_egress_latency_cycles,4096
huambo_ulc_eco2,bench_occasion_cycles,2048
huambo_ulc_eco2,cell_area_um2,545666
huambo_ulc_eco2,core_area_um2,1.03049e+07
huambo_ulc_eco2,die_area_um2,1.04526e+07
huambo_ulc_eco2,excepted_endpoints,622
huambo_ulc_eco2,exceptions,13
huambo_ulc_eco2,hold_slack_ns,0.107643
huambo_ulc_eco2,max_delays_ns,7.5
huambo_ulc_eco2,period_ns,7.692
huambo_ulc_eco2,power_mw,244.705
huambo_ulc_eco2,setup_slack_ns,0.42763
huambo_ulc_eco2,synth_cells,26279
huambo_ulc_eco2,timed_endpoints,18030
huambo_ulc_eco2,wire_length_um,2.63818e+06
ulc_remote,bench_egress_latency_cycles,4096
ulc_remote,bench_occasion_cycles,2048
ulc_remote,cell_area_um2,735347
ulc_remote,core_area_um2,2.14854e+06
ulc_remote,die_area_um2,2.17401e+06
ulc_remote,excepted_endpoints,0
ulc_remote,exceptions,3
ulc_remote,hold_slack_ns,0.083148
ulc_remote,period_ns,7.692
ulc_remote,power_mw,58.6912
ulc_remote,setup_slack_ns,0.375379
ulc_remote,synth_cells,37916
ulc_remote,timed_endpoints,22926
ulc_remote,wire_length_um,2.09445e+06
ulc_remote_eco,bench_egress_latency_cycles,4096
ulc_remote_eco,bench_occasion_cycles,2048
ulc_remote_eco,cell_area_um2,692290
ulc_remote_eco,core_area_um2,2.14363e+06
ulc_remote_eco,die_area_um2,2.16939e+06
ulc_remote_eco,excepted_endpoints,0
ulc_remote_eco,exceptions,3
ulc_remote_eco,hold_slack_ns,0.093785
ulc_remote_eco,period_ns,7.692
ulc_remote_eco,power_mw,58.566
ulc_remote_eco,setup_slack_ns,0.159569
ulc_remote_eco,synth_cells,35858
ulc_remote_eco,timed_endpoints,22089
ulc_remote_eco,wire_length_um,1.96995e+06
ulc_remote_eco2,bench_egress_latency_cycles,4096
ulc_remote_eco2,bench_occasion_cycles,2048
ulc_remote_eco2,cell_area_um2,692495
ulc_remote_eco2,core_area_um2,2.14363e+06
ulc_remote_eco2,die_area_um2,2.16939e+06
ulc_remote_eco2,excepted_endpoints,0
ulc_remote_eco2,exceptions,3
ulc_remote_eco2,hold_slack_ns,0.094606
ulc_remote_eco2,period_ns,7.692
ulc_remote_eco2,power_mw,58.5736
ulc_remote_eco2,setup_slack_ns,0.159553
ulc_remote_eco2,synth_cells,35829
ulc_remote_eco2,timed_endpoints,22089
ulc_remote_eco2,wire_length_um,1.97054e+06
