name,figure,value
eoc_colgroup,bench_payload_bits_per_cycle,63.92
eoc_colgroup,cell_area_um2,213770
eoc_colgroup,core_area_um2,361727
eoc_colgroup,die_area_um2,361760
eoc_colgroup,excepted_endpoints,690
eoc_colgroup,exceptions,6
eoc_colgroup,hold_slack_ns,0.109471
eoc_colgroup,max_delays_ns,12.5
eoc_colgroup,period_ns,12.5
eoc_colgroup,power_mw,6.18172
eoc_colgroup,setup_slack_ns,1.73161
eoc_colgroup,synth_cells,9990
eoc_colgroup,timed_endpoints,22875
eoc_colgroup,wire_length_um,995583
