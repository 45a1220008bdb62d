name,figure,value
huambo_ulc,bench_egress_latency_cycles,4096
huambo_ulc,bench_occasion_cycles,2048
huambo_ulc,cell_area_um2,638458
huambo_ulc,core_area_um2,1.08426e+07
huambo_ulc,die_area_um2,1.09941e+07
huambo_ulc,excepted_endpoints,622
huambo_ulc,exceptions,13
huambo_ulc,hold_slack_ns,0.101084
huambo_ulc,max_delays_ns,7.5
huambo_ulc,period_ns,7.692
huambo_ulc,power_mw,284.6
huambo_ulc,setup_slack_ns,0.562321
huambo_ulc,synth_cells,34438
huambo_ulc,timed_endpoints,20824
huambo_ulc,wire_length_um,3.0535e+06
ulc_remote,bench_egress_latency_cycles,4096
ulc_remote,bench_occasion_cycles,2048
ulc_remote,cell_area_um2,763799
ulc_remote,core_area_um2,2.27319e+06
ulc_remote,die_area_um2,2.29975e+06
ulc_remote,excepted_endpoints,0
ulc_remote,exceptions,3
ulc_remote,hold_slack_ns,0.077418
ulc_remote,period_ns,7.692
ulc_remote,power_mw,67.2823
ulc_remote,setup_slack_ns,0.24645
ulc_remote,synth_cells,45249
ulc_remote,timed_endpoints,21451
ulc_remote,wire_length_um,2.37107e+06
