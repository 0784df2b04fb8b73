name,figure,value
armavir_rte,bench_ack_per_kcycle,4000
armavir_rte,bench_ack_to_count_max_cycles,5
armavir_rte,bench_last_ack_to_up_max_cycles,9
armavir_rte,bench_seg_per_kcycle_4child,1000
armavir_rte,bench_seg_per_kcycle_8child,500
armavir_rte,cell_area_um2,9044.18
armavir_rte,core_area_um2,22865.1
armavir_rte,die_area_um2,24201.6
armavir_rte,excepted_endpoints,118
armavir_rte,exceptions,11
armavir_rte,hold_slack_ns,0.004074
armavir_rte,max_delays_ns,8
armavir_rte,period_ns,1
armavir_rte,power_mw,109.308
armavir_rte,setup_slack_ns,0.040289
armavir_rte,synth_cells,50185
armavir_rte,timed_endpoints,66644
armavir_rte,wire_length_um,535509
armavir_rte_1100mhz,bench_ack_per_kcycle,4000
armavir_rte_1100mhz,bench_ack_to_count_max_cycles,5
armavir_rte_1100mhz,bench_last_ack_to_up_max_cycles,9
armavir_rte_1100mhz,bench_seg_per_kcycle_4child,1000
armavir_rte_1100mhz,bench_seg_per_kcycle_8child,500
armavir_rte_1100mhz,cell_area_um2,9203.22
armavir_rte_1100mhz,core_area_um2,22865.1
armavir_rte_1100mhz,die_area_um2,24201.6
armavir_rte_1100mhz,excepted_endpoints,118
armavir_rte_1100mhz,exceptions,11
armavir_rte_1100mhz,hold_slack_ns,0.003547
armavir_rte_1100mhz,max_delays_ns,7.909
armavir_rte_1100mhz,period_ns,0.909
armavir_rte_1100mhz,power_mw,120.194
armavir_rte_1100mhz,setup_slack_ns,0.057566
armavir_rte_1100mhz,synth_cells,50724
armavir_rte_1100mhz,timed_endpoints,66644
armavir_rte_1100mhz,wire_length_um,559002
armavir_rte_compact,bench_ack_per_kcycle,4000
armavir_rte_compact,bench_ack_to_count_max_cycles,5
armavir_rte_compact,bench_last_ack_to_up_max_cycles,9
armavir_rte_compact,bench_seg_per_kcycle_4child,1000
armavir_rte_compact,bench_seg_per_kcycle_8child,500
armavir_rte_compact,cell_area_um2,9000.88
armavir_rte_compact,core_area_um2,20664.9
armavir_rte_compact,die_area_um2,21936.3
armavir_rte_compact,excepted_endpoints,118
armavir_rte_compact,exceptions,11
armavir_rte_compact,hold_slack_ns,0.002491
armavir_rte_compact,max_delays_ns,8
armavir_rte_compact,period_ns,1
armavir_rte_compact,power_mw,109.163
armavir_rte_compact,setup_slack_ns,0.038628
armavir_rte_compact,synth_cells,50185
armavir_rte_compact,timed_endpoints,66644
armavir_rte_compact,wire_length_um,532267
armavir_rte_inflight16,bench_ack_per_kcycle,4000
armavir_rte_inflight16,bench_ack_to_count_max_cycles,5
armavir_rte_inflight16,bench_last_ack_to_up_max_cycles,9
armavir_rte_inflight16,bench_seg_per_kcycle_4child,1000
armavir_rte_inflight16,bench_seg_per_kcycle_8child,500
armavir_rte_inflight16,cell_area_um2,11002.8
armavir_rte_inflight16,core_area_um2,26428.1
armavir_rte_inflight16,die_area_um2,27863.4
armavir_rte_inflight16,excepted_endpoints,118
armavir_rte_inflight16,exceptions,11
armavir_rte_inflight16,hold_slack_ns,0.003919
armavir_rte_inflight16,max_delays_ns,8
armavir_rte_inflight16,period_ns,1
armavir_rte_inflight16,power_mw,109.796
armavir_rte_inflight16,setup_slack_ns,0.03897
armavir_rte_inflight16,synth_cells,63015
armavir_rte_inflight16,timed_endpoints,77036
armavir_rte_inflight16,wire_length_um,669901
