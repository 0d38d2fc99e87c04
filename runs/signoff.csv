name,figure,value
eoc_colgroup,bench_payload_bits_per_cycle,63.92
eoc_colgroup,cell_area_um2,226848
eoc_colgroup,core_area_um2,361727
eoc_colgroup,die_area_um2,361760
eoc_colgroup,excepted_endpoints,690
eoc_colgroup,exceptions,6
eoc_colgroup,hold_slack_ns,0.096414
eoc_colgroup,max_delays_ns,12.5
eoc_colgroup,period_ns,12.5
eoc_colgroup,power_mw,7.12231
eoc_colgroup,setup_slack_ns,1.48566
eoc_colgroup,synth_cells,9990
eoc_colgroup,timed_endpoints,22875
eoc_colgroup,wire_length_um,1.0003e+06
eoc_colgroup_r21,bench_payload_bits_per_cycle,63.92
eoc_colgroup_r21,cell_area_um2,219378
eoc_colgroup_r21,core_area_um2,361727
eoc_colgroup_r21,die_area_um2,361760
eoc_colgroup_r21,excepted_endpoints,690
eoc_colgroup_r21,exceptions,6
eoc_colgroup_r21,hold_slack_ns,0.10164
eoc_colgroup_r21,max_delays_ns,12.5
eoc_colgroup_r21,period_ns,12.5
eoc_colgroup_r21,power_mw,5.92572
eoc_colgroup_r21,setup_slack_ns,1.68065
eoc_colgroup_r21,synth_cells,9990
eoc_colgroup_r21,timed_endpoints,22875
eoc_colgroup_r21,wire_length_um,990017
eoc_top,bench_bist_cycles,5248
eoc_top,bench_latency_cycles,14
eoc_top,bench_payload_bits_per_cycle,63.92
eoc_top,bench_payload_bits_three_groups,63.91
eoc_top,cell_area_um2,260187
eoc_top,core_area_um2,9.10211e+06
eoc_top,die_area_um2,9.15313e+06
eoc_top,excepted_endpoints,832
eoc_top,exceptions,13
eoc_top,hold_slack_ns,0.14457
eoc_top,max_delays_ns,12.5
eoc_top,period_ns,12.5
eoc_top,power_mw,94.7537
eoc_top,setup_slack_ns,0.525153
eoc_top,synth_cells,12886
eoc_top,timed_endpoints,37408
eoc_top,wire_length_um,1.85783e+06
eoc_top_compact,bench_bist_cycles,5248
eoc_top_compact,bench_latency_cycles,14
eoc_top_compact,bench_payload_bits_per_cycle,63.92
eoc_top_compact,bench_payload_bits_three_groups,63.91
eoc_top_compact,cell_area_um2,267408
eoc_top_compact,core_area_um2,8.37548e+06
eoc_top_compact,die_area_um2,8.42547e+06
eoc_top_compact,excepted_endpoints,784
eoc_top_compact,exceptions,14
eoc_top_compact,hold_slack_ns,0.053215
eoc_top_compact,max_delays_ns,12.5
eoc_top_compact,period_ns,12.5
eoc_top_compact,power_mw,96.7808
eoc_top_compact,setup_slack_ns,0.356139
eoc_top_compact,synth_cells,12872
eoc_top_compact,timed_endpoints,51651
eoc_top_compact,wire_length_um,2.18194e+06
eoc_top_eco1,bench_bist_cycles,5248
eoc_top_eco1,bench_latency_cycles,14
eoc_top_eco1,bench_payload_bits_per_cycle,63.92
eoc_top_eco1,bench_payload_bits_three_groups,63.91
eoc_top_eco1,cell_area_um2,260425
eoc_top_eco1,core_area_um2,9.10211e+06
eoc_top_eco1,die_area_um2,9.15313e+06
eoc_top_eco1,excepted_endpoints,832
eoc_top_eco1,exceptions,15
eoc_top_eco1,hold_slack_ns,0.144557
eoc_top_eco1,max_delays_ns,12.5
eoc_top_eco1,period_ns,12.5
eoc_top_eco1,power_mw,94.7839
eoc_top_eco1,setup_slack_ns,0.525178
eoc_top_eco1,synth_cells,12872
eoc_top_eco1,timed_endpoints,48804
eoc_top_eco1,wire_length_um,1.86351e+06
eoc_top_eco2,bench_bist_cycles,5248
eoc_top_eco2,bench_latency_cycles,14
eoc_top_eco2,bench_payload_bits_per_cycle,63.92
eoc_top_eco2,bench_payload_bits_three_groups,63.91
eoc_top_eco2,cell_area_um2,267408
eoc_top_eco2,core_area_um2,8.37548e+06
eoc_top_eco2,die_area_um2,8.42547e+06
eoc_top_eco2,excepted_endpoints,784
eoc_top_eco2,exceptions,14
eoc_top_eco2,hold_slack_ns,0.053117
eoc_top_eco2,max_delays_ns,12.5
eoc_top_eco2,period_ns,12.5
eoc_top_eco2,power_mw,96.7809
eoc_top_eco2,setup_slack_ns,0.356114
eoc_top_eco2,synth_cells,12809
eoc_top_eco2,timed_endpoints,51651
eoc_top_eco2,wire_length_um,2.18193e+06
eoc_top_r21,bench_bist_cycles,5248
eoc_top_r21,bench_latency_cycles,14
eoc_top_r21,bench_payload_bits_per_cycle,63.92
eoc_top_r21,bench_payload_bits_three_groups,63.91
eoc_top_r21,cell_area_um2,256839
eoc_top_r21,core_area_um2,8.37548e+06
eoc_top_r21,die_area_um2,8.42547e+06
eoc_top_r21,excepted_endpoints,784
eoc_top_r21,exceptions,14
eoc_top_r21,hold_slack_ns,0.081037
eoc_top_r21,max_delays_ns,12.5
eoc_top_r21,period_ns,12.5
eoc_top_r21,power_mw,90.2857
eoc_top_r21,setup_slack_ns,0.455243
eoc_top_r21,synth_cells,12872
eoc_top_r21,timed_endpoints,51651
eoc_top_r21,wire_length_um,2.15851e+06
