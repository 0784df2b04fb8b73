name,figure,value
armavir_rte,bench_ack_per_kcycle,4000
armavir_rte,bench_ack_to_count_max_cycles,5
armavir_rte,bench_last_ack_to_up_max_cycles,9
armavir_rte,bench_seg_per_kcycle_4child,1000
armavir_rte,bench_seg_per_kcycle_8child,500
armavir_rte,cell_area_um2,9251.55
armavir_rte,core_area_um2,22865.1
armavir_rte,die_area_um2,24201.6
armavir_rte,excepted_endpoints,118
armavir_rte,exceptions,11
armavir_rte,hold_slack_ns,0.004452
armavir_rte,max_delays_ns,8
armavir_rte,period_ns,1
armavir_rte,power_mw,109.616
armavir_rte,setup_slack_ns,0.045559
armavir_rte,synth_cells,51377
armavir_rte,timed_endpoints,67782
armavir_rte,wire_length_um,545453
armavir_rte_1100mhz,bench_ack_per_kcycle,4000
armavir_rte_1100mhz,bench_ack_to_count_max_cycles,5
armavir_rte_1100mhz,bench_last_ack_to_up_max_cycles,9
armavir_rte_1100mhz,bench_seg_per_kcycle_4child,1000
armavir_rte_1100mhz,bench_seg_per_kcycle_8child,500
armavir_rte_1100mhz,cell_area_um2,9314.29
armavir_rte_1100mhz,core_area_um2,22865.1
armavir_rte_1100mhz,die_area_um2,24201.6
armavir_rte_1100mhz,excepted_endpoints,118
armavir_rte_1100mhz,exceptions,11
armavir_rte_1100mhz,hold_slack_ns,0.002842
armavir_rte_1100mhz,max_delays_ns,7.909
armavir_rte_1100mhz,period_ns,0.909
armavir_rte_1100mhz,power_mw,120.655
armavir_rte_1100mhz,setup_slack_ns,0.021913
armavir_rte_1100mhz,synth_cells,51078
armavir_rte_1100mhz,timed_endpoints,67782
armavir_rte_1100mhz,wire_length_um,556791
armavir_rte_compact,bench_ack_per_kcycle,4000
armavir_rte_compact,bench_ack_to_count_max_cycles,5
armavir_rte_compact,bench_last_ack_to_up_max_cycles,9
armavir_rte_compact,bench_seg_per_kcycle_4child,1000
armavir_rte_compact,bench_seg_per_kcycle_8child,500
armavir_rte_compact,cell_area_um2,9237.93
armavir_rte_compact,core_area_um2,20664.9
armavir_rte_compact,die_area_um2,21936.3
armavir_rte_compact,excepted_endpoints,118
armavir_rte_compact,exceptions,11
armavir_rte_compact,hold_slack_ns,0.003696
armavir_rte_compact,max_delays_ns,8
armavir_rte_compact,period_ns,1
armavir_rte_compact,power_mw,109.991
armavir_rte_compact,setup_slack_ns,0.043653
armavir_rte_compact,synth_cells,51377
armavir_rte_compact,timed_endpoints,67782
armavir_rte_compact,wire_length_um,560156
armavir_rte_inflight16,bench_ack_per_kcycle,4000
armavir_rte_inflight16,bench_ack_to_count_max_cycles,5
armavir_rte_inflight16,bench_last_ack_to_up_max_cycles,9
armavir_rte_inflight16,bench_seg_per_kcycle_4child,1000
armavir_rte_inflight16,bench_seg_per_kcycle_8child,500
armavir_rte_inflight16,cell_area_um2,11076.9
armavir_rte_inflight16,core_area_um2,26428.1
armavir_rte_inflight16,die_area_um2,27863.4
armavir_rte_inflight16,excepted_endpoints,118
armavir_rte_inflight16,exceptions,11
armavir_rte_inflight16,hold_slack_ns,0.004427
armavir_rte_inflight16,max_delays_ns,8
armavir_rte_inflight16,period_ns,1
armavir_rte_inflight16,power_mw,110.192
armavir_rte_inflight16,setup_slack_ns,0.034818
armavir_rte_inflight16,synth_cells,63375
armavir_rte_inflight16,timed_endpoints,78189
armavir_rte_inflight16,wire_length_um,686751
